// ============================================================================
// spi_target.sv : oversampled SPI mode 0 target, 40-bit frames
// ============================================================================

module spi_target (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    output logic        command_done,
    output logic        command_read,
    output logic [6:0]  command_address,
    input  logic [31:0] read_data,
    output logic        write_strobe,
    output logic [31:0] write_data
);

    localparam logic [5:0] COMMAND_BITS = 6'd8;
    localparam logic [5:0] FRAME_BITS   = 6'd40;

    logic        sclk_sync;
    logic        cs_n_sync;
    logic        mosi_sync;
    logic        sclk_seen;
    logic        cs_n_seen;
    logic        sclk_rise;
    logic        sclk_fall;
    logic        frame_start;
    logic        selected;
    logic [5:0]  bit_count;
    logic [7:0]  command;
    logic [31:0] data_shift;
    logic        read_load;

    // ------------------------------------------------------------------------
    // Pin synchronizers and edges
    // ------------------------------------------------------------------------

    ttm_sync u_sclk_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_sclk),
        .q     (sclk_sync)
    );

    ttm_sync u_cs_n_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_cs_n),
        .q     (cs_n_sync)
    );

    ttm_sync u_mosi_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_mosi),
        .q     (mosi_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sclk_seen <= 1'b0;
            cs_n_seen <= 1'b0;
        end else begin
            sclk_seen <= sclk_sync;
            cs_n_seen <= cs_n_sync;
        end
    end

    // cs_n_seen resets low, so a frame already running at reset release is
    // ignored until spi_cs_n has been high.
    assign frame_start = cs_n_seen & ~cs_n_sync;
    assign sclk_rise   = selected & sclk_sync & ~sclk_seen;
    assign sclk_fall   = selected & ~sclk_sync & sclk_seen;

    // ------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            selected  <= 1'b0;
            bit_count <= '0;
        end else if (cs_n_sync) begin
            selected  <= 1'b0;
            bit_count <= '0;
        end else if (frame_start) begin
            selected  <= 1'b1;
            bit_count <= '0;
        end else if (sclk_rise && bit_count != FRAME_BITS) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command <= '0;
        end else if (sclk_rise && bit_count < COMMAND_BITS) begin
            command <= {command[6:0], mosi_sync};
        end
    end

    assign command_read    = command[7];
    assign command_address = command[6:0];

    // ------------------------------------------------------------------------
    // Command and write events
    // ------------------------------------------------------------------------

    // Read data is fetched two cycles after the command byte, which leaves
    // the addressed unit one cycle for its side effect. The first falling
    // edge comes at least four cycles after the last command bit at 10 MHz.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_done <= 1'b0;
            read_load    <= 1'b0;
            write_strobe <= 1'b0;
        end else begin
            command_done <= sclk_rise && (bit_count == COMMAND_BITS - 6'd1);
            read_load    <= command_done & command_read;
            write_strobe <= sclk_rise && (bit_count == FRAME_BITS - 6'd1) && !command_read;
        end
    end

    // ------------------------------------------------------------------------
    // Data shift register, shared by both directions
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_shift <= '0;
        end else if (read_load) begin
            data_shift <= read_data;
        end else if (sclk_rise && bit_count >= COMMAND_BITS && bit_count != FRAME_BITS) begin
            data_shift <= {data_shift[30:0], mosi_sync};
        end
    end

    assign write_data = data_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_miso <= 1'b0;
        end else if (!selected) begin
            spi_miso <= 1'b0;
        end else if (sclk_fall && bit_count >= COMMAND_BITS && bit_count != FRAME_BITS) begin
            spi_miso <= command_read & data_shift[31];
        end
    end

endmodule
