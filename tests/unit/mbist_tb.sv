// ============================================================================
// mbist_tb.sv : MBIST controller with the twelve SRAM wrappers
// ============================================================================

`timescale 1ns / 1ps

module mbist_tb;

    // 120 MHz core clock
    localparam real HALF_PERIOD = 4.1665;

    logic              clk = 1'b0;
    logic              rst_n = 1'b1;
    logic              request = 1'b0;
    logic              quiesce_req;
    logic              quiesce_ack = 1'b0;
    logic              writer_idle = 1'b1;
    logic              reinit;
    logic              busy;
    logic              bist_en;
    logic              bist_clear;
    logic              sp_access;
    logic              sp_access_low;
    logic              sp_write;
    logic [8:0]        sp_address;
    logic              sp_data;
    logic              sp_check;
    logic              sp_check_low;
    logic              sp_expect;
    logic              tp_access;
    logic              tp_write;
    logic              tp_port;
    logic [7:0]        tp_address;
    logic              tp_data;
    logic              tp_check;
    logic              tp_expect;
    logic [11:0]       fail;
    logic [11:0][31:0] fail_bits;
    logic [47:0]       status;

    int passed = 0;
    int failed = 0;
    int reinit_count = 0;
    int run_cycles;

    // Stuck-at faults, applied between clock edges
    logic fault_twiddle = 1'b0;
    logic fault_work    = 1'b0;
    logic fault_frame   = 1'b0;
    logic fault_code    = 1'b0;

    // Functional ports of frame0_bank0 and work_bank0, driven from registers
    logic        frame_req = 1'b0;
    logic        frame_we = 1'b0;
    logic [8:0]  frame_addr = '0;
    logic [31:0] frame_wdata = '0;
    logic [31:0] frame_rdata;
    logic        work_rd_req = 1'b0;
    logic [7:0]  work_rd_addr = '0;
    logic [31:0] work_rdata;
    logic        work_wr_req = 1'b0;
    logic [7:0]  work_wr_addr = '0;
    logic [31:0] work_wdata = '0;

    // With +stray_access a functional read lands right after BIST_EN rises,
    // which the wrapper assertion must reject
    logic stray_req = 1'b0;

    always #(HALF_PERIOD) clk = ~clk;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    mbist_controller u_mbist (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .request         (request),
        .quiesce_req     (quiesce_req),
        .quiesce_ack     (quiesce_ack),
        .writer_idle     (writer_idle),
        .reinit          (reinit),
        .busy            (busy),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .sp_access       (sp_access),
        .sp_access_low   (sp_access_low),
        .sp_write        (sp_write),
        .sp_address      (sp_address),
        .sp_data         (sp_data),
        .sp_check        (sp_check),
        .sp_check_low    (sp_check_low),
        .sp_expect       (sp_expect),
        .tp_access       (tp_access),
        .tp_write        (tp_write),
        .tp_port         (tp_port),
        .tp_address      (tp_address),
        .tp_data         (tp_data),
        .tp_check        (tp_check),
        .tp_expect       (tp_expect),
        .fail            (fail),
        .fail_bits       (fail_bits),
        .status          (status)
    );

    ttm_sram_1p #(.ADDR_BITS(9)) frame0_bank0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .req             (frame_req | stray_req),
        .we              (frame_we),
        .addr            (frame_addr),
        .wdata           (frame_wdata),
        .rdata           (frame_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (fail[0]),
        .fail_bits       (fail_bits[0])
    );

    ttm_sram_1p #(.ADDR_BITS(9)) frame0_bank1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .req             (1'b0),
        .we              (1'b0),
        .addr            ('0),
        .wdata           ('0),
        .rdata           (),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (fail[1]),
        .fail_bits       (fail_bits[1])
    );

    ttm_sram_1p #(.ADDR_BITS(9)) frame1_bank0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .req             (1'b0),
        .we              (1'b0),
        .addr            ('0),
        .wdata           ('0),
        .rdata           (),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (fail[2]),
        .fail_bits       (fail_bits[2])
    );

    ttm_sram_1p #(.ADDR_BITS(9)) frame1_bank1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .req             (1'b0),
        .we              (1'b0),
        .addr            ('0),
        .wdata           ('0),
        .rdata           (),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (fail[3]),
        .fail_bits       (fail_bits[3])
    );

    ttm_sram_1p #(.ADDR_BITS(9)) code_bank0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .req             (1'b0),
        .we              (1'b0),
        .addr            ('0),
        .wdata           ('0),
        .rdata           (),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (fail[4]),
        .fail_bits       (fail_bits[4])
    );

    ttm_sram_1p #(.ADDR_BITS(9)) code_bank1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .req             (1'b0),
        .we              (1'b0),
        .addr            ('0),
        .wdata           ('0),
        .rdata           (),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (fail[5]),
        .fail_bits       (fail_bits[5])
    );

    ttm_sram_2p work_bank0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .rd_req          (work_rd_req),
        .rd_addr         (work_rd_addr),
        .rdata           (work_rdata),
        .wr_req          (work_wr_req),
        .wr_addr         (work_wr_addr),
        .wdata           (work_wdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (tp_access),
        .bist_write      (tp_write),
        .bist_port       (tp_port),
        .bist_address    (tp_address),
        .bist_data       (tp_data),
        .bist_check      (tp_check),
        .bist_expect     (tp_expect),
        .fail            (fail[6]),
        .fail_bits       (fail_bits[6])
    );

    ttm_sram_2p work_bank1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .rd_req          (1'b0),
        .rd_addr         ('0),
        .rdata           (),
        .wr_req          (1'b0),
        .wr_addr         ('0),
        .wdata           ('0),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (tp_access),
        .bist_write      (tp_write),
        .bist_port       (tp_port),
        .bist_address    (tp_address),
        .bist_data       (tp_data),
        .bist_check      (tp_check),
        .bist_expect     (tp_expect),
        .fail            (fail[7]),
        .fail_bits       (fail_bits[7])
    );

    ttm_sram_2p work_bank2 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .rd_req          (1'b0),
        .rd_addr         ('0),
        .rdata           (),
        .wr_req          (1'b0),
        .wr_addr         ('0),
        .wdata           ('0),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (tp_access),
        .bist_write      (tp_write),
        .bist_port       (tp_port),
        .bist_address    (tp_address),
        .bist_data       (tp_data),
        .bist_check      (tp_check),
        .bist_expect     (tp_expect),
        .fail            (fail[8]),
        .fail_bits       (fail_bits[8])
    );

    ttm_sram_2p work_bank3 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .rd_req          (1'b0),
        .rd_addr         ('0),
        .rdata           (),
        .wr_req          (1'b0),
        .wr_addr         ('0),
        .wdata           ('0),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (tp_access),
        .bist_write      (tp_write),
        .bist_port       (tp_port),
        .bist_address    (tp_address),
        .bist_data       (tp_data),
        .bist_check      (tp_check),
        .bist_expect     (tp_expect),
        .fail            (fail[9]),
        .fail_bits       (fail_bits[9])
    );

    ttm_sram_1p #(.ADDR_BITS(8)) twiddle_bank0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .req             (1'b0),
        .we              (1'b0),
        .addr            ('0),
        .wdata           ('0),
        .rdata           (),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access_low),
        .bist_write      (sp_write),
        .bist_address    (sp_address[7:0]),
        .bist_data       (sp_data),
        .bist_check      (sp_check_low),
        .bist_expect     (sp_expect),
        .fail            (fail[10]),
        .fail_bits       (fail_bits[10])
    );

    ttm_sram_1p #(.ADDR_BITS(8)) twiddle_bank1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .req             (1'b0),
        .we              (1'b0),
        .addr            ('0),
        .wdata           ('0),
        .rdata           (),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access_low),
        .bist_write      (sp_write),
        .bist_address    (sp_address[7:0]),
        .bist_data       (sp_data),
        .bist_check      (sp_check_low),
        .bist_expect     (sp_expect),
        .fail            (fail[11]),
        .fail_bits       (fail_bits[11])
    );

    // ------------------------------------------------------------------------
    // Quiesce handshake and faults
    // ------------------------------------------------------------------------

    // Acquisition answers a few cycles after the request
    always @(posedge clk) begin
        if (!quiesce_req) begin
            quiesce_ack <= 1'b0;
        end else begin
            repeat (4) @(posedge clk);
            quiesce_ack <= quiesce_req;
        end
    end

    always @(posedge bist_en) begin
        if ($test$plusargs("stray_access")) begin
            @(negedge clk);
            stray_req = 1'b1;
            @(negedge clk);
            stray_req = 1'b0;
        end
    end

    always @(negedge clk) begin
        if (reinit) begin
            reinit_count++;
        end
    end

    always @(negedge clk) begin
        if (fault_twiddle) begin
            twiddle_bank1.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'hC3][31] = 1'b1;
        end
        if (fault_work) begin
            work_bank2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h4D][5] = 1'b0;
        end
        if (fault_frame) begin
            frame1_bank0.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9'h1F0][0] = 1'b0;
        end
        if (fault_code) begin
            code_bank0.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9'h123][17] = 1'b1;
            code_bank1.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9'h123][17] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    task automatic check(input string name, input logic condition);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("%s", name);
        end
    endtask

    // Writes a few words, then reads them back two cycles after each request
    task automatic functional_access(input string name, input logic [31:0] seed);
        for (int index = 0; index < 4; index++) begin
            @(posedge clk);
            frame_req    <= 1'b1;
            frame_we     <= 1'b1;
            frame_addr   <= 9'(index * 129);
            frame_wdata  <= seed + 32'(index);
            work_wr_req  <= 1'b1;
            work_wr_addr <= 8'(index * 67);
            work_wdata   <= ~seed - 32'(index);
        end
        @(posedge clk);
        frame_req   <= 1'b0;
        work_wr_req <= 1'b0;
        for (int index = 0; index < 4; index++) begin
            @(posedge clk);
            frame_req    <= 1'b1;
            frame_we     <= 1'b0;
            frame_addr   <= 9'(index * 129);
            work_rd_req  <= 1'b1;
            work_rd_addr <= 8'(index * 67);
            @(posedge clk);
            frame_req   <= 1'b0;
            work_rd_req <= 1'b0;
            @(posedge clk);
            @(negedge clk);
            check($sformatf("%s frame read %0d", name, index), frame_rdata == seed + 32'(index));
            check($sformatf("%s work read %0d", name, index), work_rdata == ~seed - 32'(index));
        end
        @(posedge clk);
    endtask

    task automatic run_mbist();
        int cycles = 0;
        int reinit_before = reinit_count;
        logic cleared = 1'b0;
        // The old result stays until the new run clears it
        request = 1'b1;
        do begin
            @(posedge clk);
            cycles++;
            cleared = cleared | !status[0];
        end while (!(cleared && status[0]) && cycles < 20000);
        run_cycles = cycles;
        repeat (4) @(posedge clk);
        check("reinit pulsed once", reinit_count == reinit_before + 1);
        check("bist_en dropped", !bist_en);
        check("capture released", !quiesce_req);
        check("busy cleared", !busy);
        request = 1'b0;
        repeat (8) @(posedge clk);
    endtask

    task automatic expect_status(input string name, input logic pass_expected,
                                 input int macro, input int address, input logic [31:0] bits);
        $display("%s: done %0d pass %0d macro %0d address 0x%03h port %0d bits 0x%08h, %0d cycles",
                 name, status[0], status[1], status[5:2], status[14:6], status[15],
                 status[47:16], run_cycles);
        check({name, " done"}, status[0]);
        check({name, " pass"}, status[1] == pass_expected);
        check({name, " macro"}, status[5:2] == 4'(macro));
        check({name, " address"}, status[14:6] == 9'(address));
        check({name, " port"}, status[15] == 1'b0);
        check({name, " bits"}, status[47:16] == bits);
    endtask

    // ------------------------------------------------------------------------
    // Gated clocks of one wrapper
    // ------------------------------------------------------------------------

    // The read register sees an edge only in the cycle after a read, and the
    // fail capture only with an MBIST clear or compare
    int read_cycles    = 0;
    int compare_cycles = 0;
    int read_edges     = 0;
    int compare_edges  = 0;
    logic read_before  = 1'b0;

    always @(posedge clk) begin
        if (read_before) begin
            read_cycles++;
        end
        read_before <= ((frame_req | stray_req) & ~frame_we) | (sp_access & ~sp_write);
        if (bist_clear | sp_check) begin
            compare_cycles++;
        end
    end

    always @(posedge frame0_bank0.read_clk) begin
        read_edges++;
    end

    always @(posedge frame0_bank0.compare_clk) begin
        compare_edges++;
    end

    initial begin
        #1;
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        check("idle after reset", !busy && !bist_en && status == '0);
        functional_access("before MBIST", 32'h1234_5678);

        run_mbist();
        expect_status("clean run", 1'b1, 0, 0, 32'h0);
        functional_access("after MBIST", 32'h9ABC_DEF0);
        check("run under 12,000 cycles", run_cycles < 12000);
        $display("bench_mbist_cycles %0d", run_cycles);

        // A second request while running is ignored
        request = 1'b1;
        repeat (200) @(posedge clk);
        request = 1'b0;
        repeat (20) @(posedge clk);
        request = 1'b1;
        repeat (20) @(posedge clk);
        check("busy during a run", busy);
        request = 1'b0;
        wait (status[0]);
        repeat (10) @(posedge clk);
        check("rerequest ignored", !busy && status[1]);

        fault_twiddle = 1'b1;
        run_mbist();
        expect_status("twiddle_bank1 stuck at 1", 1'b0, 11, 'hC3, 32'h8000_0000);
        fault_twiddle = 1'b0;

        // The workspace fault shows first in time, before the frame fault
        fault_work  = 1'b1;
        fault_frame = 1'b1;
        run_mbist();
        expect_status("work_bank2 before frame1_bank0", 1'b0, 8, 'h4D, 32'h0000_0020);
        fault_work  = 1'b0;
        fault_frame = 1'b0;

        // Two macros failing in one cycle report the lower index
        fault_code = 1'b1;
        run_mbist();
        expect_status("code_bank0 and code_bank1", 1'b0, 4, 'h123, 32'h0002_0000);
        fault_code = 1'b0;

        run_mbist();
        expect_status("clean again", 1'b1, 0, 0, 32'h0);

        $display("gated clocks of frame0_bank0: %0d read edges for %0d reads, %0d compare edges for %0d MBIST steps",
                 read_edges, read_cycles, compare_edges, compare_cycles);
        check("read register clocked after reads alone", read_edges == read_cycles && read_cycles > 0);
        check("compare clocked on MBIST clears and checks alone",
              compare_edges == compare_cycles && compare_cycles > 0);

        $display("mbist_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "mbist_tb failed");
        end
        $finish;
    end

endmodule
