// ============================================================================
// sample_fifo.sv : 8 x 28 asynchronous FIFO, clk_adc to clk_core
// ============================================================================

module sample_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_en,
    input  logic [27:0] wr_data,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_en,
    output logic        rd_valid,
    output logic [27:0] rd_data,
    output logic        overflow
);

    logic [27:0] storage [8];
    logic [3:0]  wr_bin;
    logic [3:0]  wr_gray;
    logic [3:0]  wr_bin_next;
    logic        wr_alive;
    logic        overflow_toggle;
    logic [3:0]  rd_gray_sync;
    logic [3:0]  rd_gray_seen;
    logic        rd_alive_sync;
    logic        rd_seen_alive;
    logic        rd_side_reset;
    logic        full;
    logic [3:0]  rd_bin;
    logic [3:0]  rd_gray;
    logic [3:0]  rd_bin_next;
    logic        rd_alive;
    logic [3:0]  wr_gray_sync;
    logic [3:0]  wr_gray_seen;
    logic        wr_alive_sync;
    logic        toggle_sync;
    logic        toggle_seen;
    logic        toggle_last;

    // ------------------------------------------------------------------------
    // Write side (clk_adc)
    // ------------------------------------------------------------------------

    // Read pointer and read-side state into clk_adc
    for (genvar b = 0; b < 4; b++) begin : g_rd_gray_sync
        ttm_sync u_sync (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[b]),
            .q     (rd_gray_sync[b])
        );
    end

    ttm_sync u_rd_alive_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_alive),
        .q     (rd_alive_sync)
    );

    // The synchronized pointer is delayed by one more register, so that a
    // reset of the other side is always seen on its alive flag no later than
    // on its pointer.
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            rd_gray_seen  <= '0;
            rd_seen_alive <= 1'b0;
        end else begin
            rd_gray_seen  <= rd_gray_sync;
            rd_seen_alive <= rd_seen_alive | rd_alive_sync;
        end
    end

    // Read side reset alone: drop the contents and refuse words until it returns
    assign rd_side_reset = rd_seen_alive & ~rd_alive_sync;
    assign full          = wr_gray == {~rd_gray_seen[3:2], rd_gray_seen[1:0]};
    assign wr_bin_next   = wr_bin + 4'd1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_alive        <= 1'b0;
            wr_bin          <= '0;
            wr_gray         <= '0;
            overflow_toggle <= 1'b0;
        end else begin
            wr_alive <= 1'b1;
            if (rd_side_reset) begin
                wr_bin          <= '0;
                wr_gray         <= '0;
                overflow_toggle <= 1'b0;
            end else if (wr_en && full) begin
                overflow_toggle <= ~overflow_toggle;
            end else if (wr_en) begin
                wr_bin  <= wr_bin_next;
                wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
            end
        end
    end

    // Storage
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            for (int k = 0; k < 8; k++) begin
                storage[k] <= '0;
            end
        end else if (wr_en && !full && !rd_side_reset) begin
            storage[wr_bin[2:0]] <= wr_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read side (clk_core)
    // ------------------------------------------------------------------------

    // Write pointer, write-side state and overflow toggle into clk_core
    for (genvar b = 0; b < 4; b++) begin : g_wr_gray_sync
        ttm_sync u_sync (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[b]),
            .q     (wr_gray_sync[b])
        );
    end

    ttm_sync u_wr_alive_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_alive),
        .q     (wr_alive_sync)
    );

    ttm_sync u_toggle_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (overflow_toggle),
        .q     (toggle_sync)
    );

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_seen <= '0;
            toggle_seen  <= 1'b0;
            toggle_last  <= 1'b0;
        end else begin
            wr_gray_seen <= wr_gray_sync;
            toggle_seen  <= toggle_sync;
            toggle_last  <= toggle_seen;
        end
    end

    // Empty until the write side is seen out of reset
    assign rd_valid    = wr_alive_sync & (wr_gray_seen != rd_gray);
    assign rd_bin_next = rd_bin + 4'd1;
    assign rd_data     = storage[rd_bin[2:0]];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_alive <= 1'b0;
            rd_bin   <= '0;
            rd_gray  <= '0;
            overflow <= 1'b0;
        end else begin
            rd_alive <= 1'b1;
            overflow <= wr_alive_sync & (toggle_seen ^ toggle_last);
            if (!wr_alive_sync) begin
                rd_bin  <= '0;
                rd_gray <= '0;
            end else if (rd_en && rd_valid) begin
                rd_bin  <= rd_bin_next;
                rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
            end
        end
    end

endmodule
