// ============================================================================
// jtag_tb.sv : TAP instructions, data registers and TDO timing
// ============================================================================

`timescale 1ns / 1ps

module jtag_tb;

    // 10 MHz tck
    localparam real HALF_PERIOD = 50.0;

    logic        tck = 1'b0;
    logic        trst_n = 1'b1;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        tdo_data_next;
    logic        tdo_enable_next;
    logic        tdo_data;
    logic        tdo_enable;
    logic        mbist_request;
    logic [47:0] mbist_status = '0;
    logic [2:0]  scan_config;

    int passed = 0;
    int failed = 0;

    jtag_tap u_tap (
        .tck             (tck),
        .trst_n          (trst_n),
        .tms             (tms),
        .tdi             (tdi),
        .tdo_data_next   (tdo_data_next),
        .tdo_enable_next (tdo_enable_next),
        .mbist_request   (mbist_request),
        .mbist_status    (mbist_status),
        .scan_config     (scan_config)
    );

    ttm_tdo_register u_tdo (
        .tck         (tck),
        .rst_n       (trst_n),
        .data_next   (tdo_data_next),
        .enable_next (tdo_enable_next),
        .data        (tdo_data),
        .enable      (tdo_enable)
    );

    // ------------------------------------------------------------------------
    // Host side: drive after the falling edge, sample before the rising one
    // ------------------------------------------------------------------------

    task automatic check(input string name, input logic condition);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("%s", name);
        end
    endtask

    task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value,
                         output logic tdo_driven);
        tms = tms_value;
        tdi = tdi_value;
        #(HALF_PERIOD);
        tdo_value  = tdo_data;
        tdo_driven = tdo_enable;
        tck = 1'b1;
        #(HALF_PERIOD);
        tck = 1'b0;
    endtask

    task automatic step(input logic tms_value);
        logic value;
        logic driven;
        clock(tms_value, 1'b0, value, driven);
        check("tdo off outside shift", !driven);
    endtask

    task automatic idle(input int cycles);
        for (int index = 0; index < cycles; index++) begin
            step(1'b0);
        end
    endtask

    task automatic reset_by_tms();
        for (int index = 0; index < 5; index++) begin
            step(1'b1);
        end
        step(1'b0);
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
        logic driven;
        step(1'b1);
        step(1'b1);
        step(1'b0);
        step(1'b0);
        for (int index = 0; index < 4; index++) begin
            clock(index == 3, value[index], captured[index], driven);
            check("tdo on in Shift-IR", driven);
        end
        step(1'b1);
        step(1'b0);
    endtask

    task automatic shift_dr(input int length, input logic [47:0] value, output logic [47:0] captured);
        logic driven;
        captured = '0;
        step(1'b1);
        step(1'b0);
        step(1'b0);
        for (int index = 0; index < length; index++) begin
            clock(index == length - 1, value[index], captured[index], driven);
            check("tdo on in Shift-DR", driven);
        end
        step(1'b1);
        step(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    logic [3:0]  ir_out;
    logic [47:0] dr_out;

    initial begin
        #1;
        trst_n = 1'b0;
        #(4 * HALF_PERIOD);
        trst_n = 1'b1;
        #(4 * HALF_PERIOD);
        check("scan config after trst_n", scan_config == 3'b100);
        check("no request after trst_n", !mbist_request);
        step(1'b0);

        // IDCODE is the reset instruction
        shift_dr(32, 48'h0, dr_out);
        check("IDCODE after reset", dr_out[31:0] == 32'h7A11_0001);
        $display("IDCODE 0x%08h", dr_out[31:0]);

        // Register lengths: a pattern shifted in comes out after the register
        shift_ir(4'b0001, ir_out);
        shift_dr(40, 48'hB5, dr_out);
        check("IDCODE is 32 bits", dr_out[39:32] == 8'hB5);
        shift_ir(4'b1001, ir_out);
        shift_dr(48, 48'h0, dr_out);
        begin
            logic [63:0] wide;
            logic        driven;
            wide = '0;
            step(1'b1);
            step(1'b0);
            step(1'b0);
            for (int index = 0; index < 56; index++) begin
                clock(index == 55, (index < 8) ? 1'(8'hB5 >> index) : 1'b0, wide[index], driven);
            end
            step(1'b1);
            step(1'b0);
            check("MBIST_STATUS is 48 bits", wide[55:48] == 8'hB5);
        end
        shift_ir(4'b1010, ir_out);
        shift_dr(11, 48'h0B5, dr_out);
        check("SCAN_CFG is 3 bits", dr_out[10:3] == 8'hB5);
        shift_ir(4'b1000, ir_out);
        shift_dr(9, 48'h0B5, dr_out);
        check("MBIST_RUN register is 1 bit", dr_out[8:1] == 8'hB5);
        trst_n = 1'b0;
        #(HALF_PERIOD);
        trst_n = 1'b1;
        step(1'b0);

        // IR capture pattern
        shift_ir(4'b1111, ir_out);
        check("IR captures 0001", ir_out == 4'b0001);

        // BYPASS delays by one bit
        shift_dr(9, 48'h0AD, dr_out);
        check("BYPASS delays one bit", dr_out[8:0] == {8'hAD, 1'b0});

        // An unused code acts as BYPASS
        shift_ir(4'b0101, ir_out);
        shift_dr(5, 48'h1F, dr_out);
        check("unused code bypasses", dr_out[4:0] == 5'b11110);

        // SCAN_CFG reads its reset value, takes a new one, and trst_n resets it
        shift_ir(4'b1010, ir_out);
        shift_dr(3, 48'b011, dr_out);
        check("SCAN_CFG reads 100", dr_out[2:0] == 3'b100);
        check("SCAN_CFG updated", scan_config == 3'b011);
        shift_dr(3, 48'b110, dr_out);
        check("SCAN_CFG reads back", dr_out[2:0] == 3'b011);
        check("SCAN_CFG updated again", scan_config == 3'b110);
        trst_n = 1'b0;
        #(HALF_PERIOD);
        trst_n = 1'b1;
        check("trst_n resets SCAN_CFG", scan_config == 3'b100);
        step(1'b0);

        // Test-Logic-Reset by TMS brings back IDCODE
        shift_ir(4'b1111, ir_out);
        reset_by_tms();
        shift_dr(32, 48'h0, dr_out);
        check("IDCODE after TMS reset", dr_out[31:0] == 32'h7A11_0001);

        // MBIST_RUN raises the request in Run-Test/Idle and holds it
        shift_ir(4'b1000, ir_out);
        check("no request before Run-Test/Idle", !mbist_request);
        idle(2);
        check("request in Run-Test/Idle", mbist_request);
        shift_dr(1, 48'h1, dr_out);
        check("request held through a DR scan", mbist_request);

        // MBIST_STATUS: zero until done has crossed, then the word
        mbist_status = {32'hDEAD_BEEF, 1'b1, 9'h155, 4'hA, 1'b0, 1'b0};
        shift_ir(4'b1001, ir_out);
        check("request dropped by the next instruction", !mbist_request);
        shift_dr(48, 48'h0, dr_out);
        check("status hidden before done", dr_out == 48'h0);
        mbist_status[0] = 1'b1;
        idle(3);
        shift_dr(48, 48'h0, dr_out);
        check("status word", dr_out == {32'hDEAD_BEEF, 1'b1, 9'h155, 4'hA, 1'b0, 1'b1});
        $display("MBIST_STATUS 0x%012h", dr_out);

        // trst_n ends a held request
        shift_ir(4'b1000, ir_out);
        idle(2);
        check("request again", mbist_request);
        trst_n = 1'b0;
        #(HALF_PERIOD);
        check("trst_n drops the request", !mbist_request);
        trst_n = 1'b1;

        $display("jtag_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "jtag_tb failed");
        end
        $finish;
    end

endmodule
