// ============================================================================
// frame_router.sv : frame bank registers shared by the writer and the FFT
// ============================================================================

module frame_router (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clock_gate_test,

    // Frame writer
    input  logic             writer_enable,
    input  logic             writer_buffer,
    input  logic [9:0]       writer_address,
    input  logic [31:0]      writer_data,

    // Buffer held by acquisition and its transform accesses
    input  logic             owned,
    input  logic             owned_buffer,
    input  logic [1:0]       read,
    input  logic [1:0][8:0]  read_row,
    input  logic [1:0]       write,
    input  logic [1:0][8:0]  write_row,
    input  logic [1:0][31:0] write_data,

    output logic [3:0]       frame_req,
    output logic [3:0]       frame_we,
    output logic [3:0][8:0]  frame_addr,
    output logic [3:0][31:0] frame_wdata
);

    logic writer_bank;

    assign writer_bank = writer_address[0] ^ writer_address[9];

    logic access;
    logic access_clk;

    assign access = writer_enable || (owned && ((|read) || (|write)));

    ttm_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (clock_gate_test),
        .gated_clk   (access_clk)
    );

    // The buffer handed over belongs to the transform until it is finished;
    // the writer only reaches the other one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_req <= '0;
            frame_we  <= '0;
        end else begin
            for (int index = 0; index < 4; index++) begin
                if (owned && (owned_buffer == index[1])) begin
                    frame_req[index] <= read[index % 2] || write[index % 2];
                    frame_we[index]  <= write[index % 2];
                end else begin
                    frame_req[index] <= writer_enable && (writer_buffer == index[1]) && (writer_bank == index[0]);
                    frame_we[index]  <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_addr  <= '0;
            frame_wdata <= '0;
        end else begin
            for (int index = 0; index < 4; index++) begin
                if (owned && (owned_buffer == index[1])) begin
                    if (write[index % 2]) begin
                        frame_addr[index]  <= write_row[index % 2];
                        frame_wdata[index] <= write_data[index % 2];
                    end else if (read[index % 2]) begin
                        frame_addr[index] <= read_row[index % 2];
                    end
                end else if (writer_enable && (writer_buffer == index[1]) && (writer_bank == index[0])) begin
                    frame_addr[index]  <= writer_address[9:1];
                    frame_wdata[index] <= writer_data;
                end
            end
        end
    end

endmodule
