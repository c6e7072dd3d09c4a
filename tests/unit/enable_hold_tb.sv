// ============================================================================
// enable_hold_tb.sv : SRAM wrappers with the memory enable hold
// ============================================================================

`timescale 1ns / 1ps

module enable_hold_tb;

    localparam real HALF_PERIOD = 4.1665;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic enable_hold = 1'b0;

    int passed = 0;
    int failed = 0;

    always #(HALF_PERIOD) clk = ~clk;

    // Single-port wrapper
    logic        single_req = 1'b0;
    logic        single_we = 1'b0;
    logic [8:0]  single_addr = '0;
    logic [31:0] single_wdata = '0;
    logic [31:0] single_rdata;

    // Two-port wrapper
    logic        read_req = 1'b0;
    logic [7:0]  read_addr = '0;
    logic [31:0] read_data;
    logic        write_req = 1'b0;
    logic [7:0]  write_addr = '0;
    logic [31:0] write_data = '0;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    ttm_sram_1p #(.ADDR_BITS(9)) u_single (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .enable_hold     (enable_hold),
        .req             (single_req),
        .we              (single_we),
        .addr            (single_addr),
        .wdata           (single_wdata),
        .rdata           (single_rdata),
        .bist_en         (1'b0),
        .bist_clear      (1'b0),
        .bist_access     (1'b0),
        .bist_write      (1'b0),
        .bist_address    ('0),
        .bist_data       (1'b0),
        .bist_check      (1'b0),
        .bist_expect     (1'b0),
        .fail            (),
        .fail_bits       ()
    );

    ttm_sram_2p u_double (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .enable_hold     (enable_hold),
        .rd_req          (read_req),
        .rd_addr         (read_addr),
        .rdata           (read_data),
        .wr_req          (write_req),
        .wr_addr         (write_addr),
        .wdata           (write_data),
        .bist_en         (1'b0),
        .bist_clear      (1'b0),
        .bist_access     (1'b0),
        .bist_write      (1'b0),
        .bist_port       (1'b0),
        .bist_address    ('0),
        .bist_data       (1'b0),
        .bist_check      (1'b0),
        .bist_expect     (1'b0),
        .fail            (),
        .fail_bits       ()
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] expected);
        if (seen === expected) begin
            passed++;
        end else begin
            failed++;
            $display("ERROR %s: 0x%08h, expected 0x%08h", what, seen, expected);
        end
    endtask

    // The macro pins themselves must stay low at every edge of a held cycle
    int held_edges = 0;

    always @(posedge clk) begin
        if (enable_hold) begin
            held_edges++;
            if (u_single.g_macro.u_macro.A_MEN !== 1'b0 || u_double.u_macro.A_MEN !== 1'b0
                || u_double.u_macro.B_MEN !== 1'b0) begin
                failed++;
                $display("ERROR memory enable high while held at %0.1f ns", $realtime);
            end
        end
    end

    // Inputs change half a period after the edge
    task automatic cycle();
        @(posedge clk);
        #(HALF_PERIOD);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        repeat (3) cycle();
        rst_n = 1'b1;
        cycle();

        // Known words at addresses 5 and 6 of both macros
        for (int address = 5; address <= 6; address++) begin
            single_req   = 1'b1;
            single_we    = 1'b1;
            single_addr  = 9'(address);
            single_wdata = 32'h1111_0000 + 32'(address);
            write_req    = 1'b1;
            write_addr   = 8'(address);
            write_data   = 32'h2222_0000 + 32'(address);
            cycle();
        end
        single_req = 1'b0;
        write_req  = 1'b0;
        cycle();

        // Read address 5 into both read registers
        single_req  = 1'b1;
        single_we   = 1'b0;
        single_addr = 9'd5;
        read_req    = 1'b1;
        read_addr   = 8'd5;
        cycle();
        single_req = 1'b0;
        read_req   = 1'b0;
        repeat (2) cycle();
        expect_word("single-port read of word 5", single_rdata, 32'h1111_0005);
        expect_word("two-port read of word 5", read_data, 32'h2222_0005);

        // Held: writes of other data to 6 and reads of 6 must not reach the
        // macros, so the read registers take the outputs of the last reads
        enable_hold = 1'b1;
        single_req   = 1'b1;
        single_we    = 1'b1;
        single_addr  = 9'd6;
        single_wdata = 32'hdead_0006;
        write_req    = 1'b1;
        write_addr   = 8'd6;
        write_data   = 32'hbeef_0006;
        cycle();
        single_we = 1'b0;
        write_req = 1'b0;
        read_req  = 1'b1;
        read_addr = 8'd6;
        cycle();
        single_req = 1'b0;
        read_req   = 1'b0;
        repeat (2) cycle();
        expect_word("single-port output held", single_rdata, 32'h1111_0005);
        expect_word("two-port port A output held", read_data, 32'h2222_0005);
        enable_hold = 1'b0;
        cycle();

        // Released: word 6 still holds what was written before the hold
        single_req  = 1'b1;
        single_addr = 9'd6;
        read_req    = 1'b1;
        read_addr   = 8'd6;
        cycle();
        single_req = 1'b0;
        read_req   = 1'b0;
        repeat (2) cycle();
        expect_word("single-port word 6 after the hold", single_rdata, 32'h1111_0006);
        expect_word("two-port word 6 after the hold", read_data, 32'h2222_0006);

        if (held_edges == 0) begin
            failed++;
            $display("ERROR no clock edge was held");
        end
        $display("enable_hold_tb: %0d held edges", held_edges);
        $display("enable_hold_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
