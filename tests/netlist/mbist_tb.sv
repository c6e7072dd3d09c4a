// ============================================================================
// mbist_tb.sv : MBIST through the TAP, with an optional stuck bit
// ============================================================================

`timescale 1ns / 1ps

// The runner writes the path of the faulty macro's array, or nothing
`include "fault_target.svh"

module mbist_tb;

    localparam real CORE_HALF = 4.1665;
    localparam real ADC_HALF  = 25.0;
    localparam real TCK_HALF  = 50.0;

    localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    localparam int STAT_MBIST_BUSY = 3;

    logic        clk_core = 1'b0;
    logic        clk_adc = 1'b0;
    logic        tck = 1'b0;
    logic        rst_n = 1'bx;
    logic        trst_n = 1'bx;
    logic        pps_in = 1'b0;
    logic [11:0] adc_i = '0;
    logic [11:0] adc_q = '0;
    logic        adc_ovr_i = 1'b0;
    logic        adc_ovr_q = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    wire         spi_miso;
    wire         irq;
    wire         pps_out;
    wire  [7:0]  stat;
    wire         mod_chip;
    wire         mod_epoch;
    wire         mod_tx_en;
    wire         tdo;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(ADC_HALF) clk_adc = ~clk_adc;

    ttm_chip u_chip (
        .clk_core  (clk_core),
        .clk_adc   (clk_adc),
        .rst_n     (rst_n),
        .pps_in    (pps_in),
        .adc_i     (adc_i),
        .adc_q     (adc_q),
        .adc_ovr_i (adc_ovr_i),
        .adc_ovr_q (adc_ovr_q),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .tck       (tck),
        .tms       (tms),
        .tdi       (tdi),
        .trst_n    (trst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .pps_out   (pps_out),
        .stat      (stat),
        .mod_chip  (mod_chip),
        .mod_epoch (mod_epoch),
        .mod_tx_en (mod_tx_en),
        .tdo       (tdo)
    );

    // ------------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------------

    int fault_macro    = -1;
    int fault_address  = 0;
    int fault_bit      = 0;
    int fault_value    = 1;
    int expect_macro   = -1;
    int expect_address = -1;
    int expect_port    = 0;
    int cycle_limit    = 12000;

    initial begin
        void'($value$plusargs("fault_macro=%d", fault_macro));
        void'($value$plusargs("fault_address=%d", fault_address));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", fault_value));
        expect_macro   = fault_macro;
        expect_address = fault_address;
        void'($value$plusargs("expect_macro=%d", expect_macro));
        void'($value$plusargs("expect_address=%d", expect_address));
        void'($value$plusargs("expect_port=%d", expect_port));
        void'($value$plusargs("cycle_limit=%d", cycle_limit));
    end

    // ------------------------------------------------------------------------
    // Stuck bit
    // ------------------------------------------------------------------------

    // A variable bit of a memory word cannot be forced, so the bit is written
    // back each time the word changes. Reads come on a later edge than the
    // write and so see the stuck value.
`ifdef FAULT_ARRAY
    initial begin
        #1;
        if (fault_macro < 0) begin
            $fatal(1, "fault array given without +fault_macro");
        end
        $display("stuck bit: macro %0d address %0d bit %0d at %0d", fault_macro, fault_address,
                 fault_bit, fault_value);
        forever begin
            `FAULT_ARRAY[fault_address][fault_bit] = 1'(fault_value);
            @(`FAULT_ARRAY[fault_address]);
        end
    end
`else
    initial begin
        #1;
        if (fault_macro >= 0) begin
            $fatal(1, "+fault_macro given without a fault array");
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Cycle count
    // ------------------------------------------------------------------------

    longint core_cycle = 0;
    longint busy_rise  = -1;
    longint busy_fall  = -1;

    always @(posedge clk_core) begin
        core_cycle++;
    end

    always @(posedge stat[STAT_MBIST_BUSY]) begin
        if (busy_rise < 0) begin
            busy_rise = core_cycle;
        end
    end

    always @(negedge stat[STAT_MBIST_BUSY]) begin
        if (busy_rise >= 0 && busy_fall < 0) begin
            busy_fall = core_cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Activity dump
    // ------------------------------------------------------------------------

    // With +vcd=FILE the chip's nets and cell pins are dumped for vcd_cycles
    // clk_core cycles from vcd_start cycles after mbist_busy rose. The default
    // window lies in the second March element, where every macro reads and
    // writes. $dumpoff closes the window.
    string vcd_file   = "";
    int    vcd_start  = 600;
    int    vcd_cycles = 240;

    initial begin
        void'($value$plusargs("vcd=%s", vcd_file));
        void'($value$plusargs("vcd_start=%d", vcd_start));
        void'($value$plusargs("vcd_cycles=%d", vcd_cycles));
        if (vcd_file != "") begin
            wait (busy_rise >= 0);
            wait (core_cycle >= busy_rise + vcd_start);
            @(negedge clk_core);
            $display("activity dump %s from %0t", vcd_file, $realtime);
            $dumpfile(vcd_file);
            $dumpvars(2, u_chip);
            repeat (vcd_cycles) @(negedge clk_core);
            $dumpoff;
            $display("activity dump ends at %0t", $realtime);
        end
    end

    // ------------------------------------------------------------------------
    // TAP host
    // ------------------------------------------------------------------------

    typedef enum int {
        TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR,
        EXIT2_DR, UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t tap_state = TEST_LOGIC_RESET;
    longint     idle_cycle = -1;

    function automatic tap_state_t tap_next(input tap_state_t state, input logic tms_value);
        case (state)
            TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return tms_value ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return tms_value ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return tms_value ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return tms_value ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return tms_value ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return tms_value ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return tms_value ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        return tms_value ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return tms_value ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return tms_value ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return tms_value ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return tms_value ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return tms_value ? UPDATE_IR : SHIFT_IR;
            default:          return tms_value ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    endfunction

    // tdo changes on the falling edge, so it is read just before the rising one
    task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
        tap_state_t next;
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_HALF);
        tdo_value = tdo;
        tck = 1'b1;
        next = tap_next(tap_state, tms_value);
        if (next == RUN_TEST_IDLE && tap_state != RUN_TEST_IDLE) begin
            idle_cycle = core_cycle;
        end
        tap_state = next;
        #(TCK_HALF);
        tck = 1'b0;
    endtask

    task automatic tap_step(input logic tms_value);
        logic ignored;
        tap_cycle(tms_value, 1'b0, ignored);
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic tap_ir(input logic [3:0] value);
        logic ignored;
        tap_step(1'b1);
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (int index = 0; index < 4; index++) begin
            tap_cycle(index == 3, value[index], ignored);
        end
        tap_step(1'b1);
        tap_step(1'b0);
    endtask

    task automatic tap_dr(input int length, output logic [47:0] captured);
        captured = '0;
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (int index = 0; index < length; index++) begin
            tap_cycle(index == length - 1, 1'b0, captured[index]);
        end
        tap_step(1'b1);
        tap_step(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(input string name, input logic condition);
        if (condition === 1'b1) begin
            passed++;
            $display("  ok    %s", name);
        end else begin
            failed++;
            $error("%s", name);
        end
    endtask

    function automatic string macro_name(input int index);
        case (index)
            0:       return "frame0_bank0";
            1:       return "frame0_bank1";
            2:       return "frame1_bank0";
            3:       return "frame1_bank1";
            4:       return "code_bank0";
            5:       return "code_bank1";
            6:       return "work_bank0";
            7:       return "work_bank1";
            8:       return "work_bank2";
            9:       return "work_bank3";
            10:      return "twiddle_bank0";
            11:      return "twiddle_bank1";
            default: return "none";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [47:0] status;
    logic        done;
    logic        pass;
    logic [3:0]  found_macro;
    logic [8:0]  found_address;
    logic        found_port;
    logic [31:0] found_bits;
    longint      request_cycle;
    longint      cycles;
    int          polls;

    initial begin
        #(10.0);
        rst_n  = 1'b0;
        trst_n = 1'b0;
        #(100.0);
        trst_n = 1'b1;
        #(400.0);
        rst_n = 1'b1;

        // Twiddle tables are built after reset
        fork
            wait (stat[0] === 1'b1);
            #(200_000.0);
        join_any
        disable fork;
        check("acquisition ready after reset", stat[0]);

        // Request a run, then wait for mbist_busy to fall on stat[3]
        repeat (5) tap_step(1'b1);
        tap_step(1'b0);
        tap_ir(IR_MBIST_RUN);
        request_cycle = idle_cycle;
        fork
            begin
                repeat (3) tap_step(1'b0);
                wait (busy_fall >= 0);
            end
            #(2.0 * cycle_limit * 2.0 * CORE_HALF);
        join_any
        disable fork;
        check("mbist_busy rose and fell on stat[3]", busy_rise >= 0 && busy_fall >= 0);

        // Poll MBIST_STATUS until done
        tap_ir(IR_MBIST_STATUS);
        polls = 0;
        do begin
            tap_dr(48, status);
            polls++;
        end while (status[0] !== 1'b1 && polls < 20);

        done          = status[0];
        pass          = status[1];
        found_macro   = status[5:2];
        found_address = status[14:6];
        found_port    = status[15];
        found_bits    = status[47:16];
        cycles        = busy_fall >= 0 ? busy_fall - request_cycle : -1;

        $display("");
        $display("MBIST_STATUS 0x%012h after %0d reads", status, polls);
        $display("  field     value");
        $display("  done      %b", done);
        $display("  pass      %b", pass);
        $display("  macro     %0d (%s)", found_macro, macro_name(int'(found_macro)));
        $display("  address   %0d", found_address);
        $display("  port      %b", found_port);
        $display("  bits      0x%08h", found_bits);
        $display("");
        $display("request at cycle %0d, busy from %0d to %0d", request_cycle, busy_rise, busy_fall);
        $display("mbist_cycles %0d", cycles);
        $display("");

        check("MBIST_STATUS done", done);
        check($sformatf("run under %0d cycles from the request", cycle_limit),
              cycles > 0 && cycles < cycle_limit);
        if (expect_macro < 0) begin
            check("pass with no fault", pass === 1'b1 && status[15:2] === '0 && found_bits === '0);
        end else begin
            check("fail with a fault", pass === 1'b0);
            check($sformatf("failing macro %0d (%s)", expect_macro, macro_name(expect_macro)),
                  found_macro == 4'(expect_macro));
            check($sformatf("failing address %0d", expect_address), found_address == 9'(expect_address));
            check($sformatf("failing port %0d", expect_port), found_port == 1'(expect_port));
            check($sformatf("failing bit %0d alone", fault_bit), found_bits == 32'(1) << fault_bit);
        end

        $display("mbist_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $display("mbist_tb FAIL");
            $fatal(1);
        end
        $display("mbist_tb PASS");
        $finish;
    end

endmodule
