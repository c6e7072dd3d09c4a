// ============================================================================
// chip_tb.sv : pad-level smoke test of the chip glue, TAP and MBIST
// ============================================================================

`timescale 1ns / 1ps

module chip_tb;

    localparam real CORE_HALF = 4.1665;
    localparam real ADC_HALF  = 25.0;
    localparam real SCLK_HALF = 50.0;
    localparam real TCK_HALF  = 50.0;

    logic        clk_core = 1'b0;
    logic        clk_adc = 1'b0;
    logic        rst_n = 1'b1;
    logic        pps_in = 1'b0;
    logic [11:0] adc_i = '0;
    logic [11:0] adc_q = '0;
    logic        adc_ovr_i = 1'b0;
    logic        adc_ovr_q = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        tck = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        trst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic        spi_miso;
    logic        irq;
    logic        pps_out;
    logic [7:0]  stat;
    logic        mod_chip;
    logic        mod_epoch;
    logic        mod_tx_en;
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

    // Noise-like ADC words
    always @(negedge clk_adc) begin
        adc_i <= 12'($urandom);
        adc_q <= 12'($urandom);
    end

    // ------------------------------------------------------------------------
    // Checks and counters
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(input string name, input logic condition);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("%s", name);
        end
    endtask

    // MBIST time is counted in clk_core cycles from the TAP's request
    int  core_cycles = 0;
    int  request_cycle = 0;
    int  done_cycle = 0;
    logic busy_seen = 1'b0;

    logic request_seen = 1'b0;
    logic done_seen = 1'b0;

    always @(posedge clk_core) begin
        core_cycles++;
        if (u_chip.u_core.u_tap.mbist_request && !request_seen) begin
            request_cycle = core_cycles;
        end
        if (u_chip.u_core.u_mbist.done && !done_seen) begin
            done_cycle = core_cycles;
        end
        request_seen = u_chip.u_core.u_tap.mbist_request;
        done_seen    = u_chip.u_core.u_mbist.done;
    end

    always @(negedge clk_core) begin
        if (stat[3]) begin
            busy_seen = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // SPI host
    // ------------------------------------------------------------------------

    task automatic spi_frame(input logic [39:0] bits, output logic [31:0] miso_bits);
        miso_bits = '0;
        spi_cs_n = 1'b0;
        for (int index = 0; index < 40; index++) begin
            spi_mosi = bits[39 - index];
            #(SCLK_HALF);
            spi_sclk = 1'b1;
            if (index >= 8) begin
                miso_bits[39 - index] = spi_miso;
            end
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        #(SCLK_HALF);
        spi_cs_n = 1'b1;
        #(250.0);
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        spi_frame({1'b0, address, data}, ignored);
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
        spi_frame({1'b1, address, 32'h0}, data);
    endtask

    // ------------------------------------------------------------------------
    // JTAG host
    // ------------------------------------------------------------------------

    task automatic jtag_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_HALF);
        tdo_value = tdo;
        tck = 1'b1;
        #(TCK_HALF);
        tck = 1'b0;
    endtask

    task automatic jtag_step(input logic tms_value);
        logic ignored;
        jtag_clock(tms_value, 1'b0, ignored);
    endtask

    task automatic jtag_ir(input logic [3:0] value);
        logic ignored;
        jtag_step(1'b1);
        jtag_step(1'b1);
        jtag_step(1'b0);
        jtag_step(1'b0);
        for (int index = 0; index < 4; index++) begin
            jtag_clock(index == 3, value[index], ignored);
        end
        jtag_step(1'b1);
        jtag_step(1'b0);
    endtask

    task automatic jtag_dr(input int length, input logic [47:0] value, output logic [47:0] captured);
        captured = '0;
        jtag_step(1'b1);
        jtag_step(1'b0);
        jtag_step(1'b0);
        for (int index = 0; index < length; index++) begin
            jtag_clock(index == length - 1, value[index], captured[index]);
        end
        jtag_step(1'b1);
        jtag_step(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] data;
    logic [47:0] dr;

    initial begin
        #1;
        rst_n  = 1'b0;
        trst_n = 1'b0;
        #(500.0);
        rst_n  = 1'b1;
        trst_n = 1'b1;

        // Twiddle tables are built after reset
        fork
            wait (stat[0]);
            #(200_000.0);
        join_any
        disable fork;
        check("acquisition ready after reset", stat[0]);

        spi_read(7'h00, data);
        check("CHIP_ID over the pads", data == 32'h7713_0001);

        jtag_step(1'b0);
        jtag_dr(32, 48'h0, dr);
        check("IDCODE over the pads", dr[31:0] == 32'h7A11_0001);
        jtag_ir(4'b1111);
        jtag_ir(4'b0001);
        jtag_dr(40, 48'hB5, dr);
        check("IDCODE register of 32 bits", dr[39:32] == 8'hB5);

        // MBIST while acquisition takes frames
        spi_write(7'h01, 32'h0000_0001);
        fork
            wait (stat[1]);
            #(800_000.0);
        join_any
        disable fork;
        check("acquisition busy with a frame", stat[1]);

        jtag_ir(4'b1000);
        jtag_step(1'b0);
        jtag_step(1'b0);
        fork
            wait (u_chip.u_core.u_mbist.done);
            #(200_000.0);
        join_any
        disable fork;
        repeat (2) @(posedge clk_core);
        check("MBIST busy on stat[3]", busy_seen);
        $display("request at cycle %0d, done at cycle %0d", request_cycle, done_cycle);
        $display("bench_mbist_cycles %0d", done_cycle - request_cycle);
        check("MBIST under 12,000 cycles", done_cycle > request_cycle
                                           && done_cycle - request_cycle < 12000);

        jtag_ir(4'b1001);
        jtag_step(1'b0);
        jtag_step(1'b0);
        jtag_dr(48, 48'h0, dr);
        $display("MBIST_STATUS 0x%012h", dr);
        check("MBIST done and passed", dr[1:0] == 2'b11);

        // Acquisition rebuilds its twiddles and takes frames again
        fork
            wait (stat[0]);
            #(100_000.0);
        join_any
        disable fork;
        check("ready again after MBIST", stat[0]);
        spi_read(7'h02, data);
        check("frames dropped by MBIST flagged", data[12]);
        fork
            wait (stat[1]);
            #(800_000.0);
        join_any
        disable fork;
        check("busy again after MBIST", stat[1]);

        // Scan outputs: tails while test_mode is 1, status with scan-out off
        test_mode = 1'b1;
        scan_en   = 1'b1;
        #(100.0);
        check("scan tails on stat", stat == 8'h00);
        jtag_ir(4'b1010);
        jtag_dr(3, 48'b000, dr);
        check("SCAN_CFG reset value", dr[2:0] == 3'b100);
        #(100.0);
        check("status on stat with scan-out off", stat[0] == u_chip.u_core.acq_ready
                                                  && stat[1] == u_chip.u_core.acq_busy);
        check("status not all zero", stat != 8'h00);

        $display("chip_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "chip_tb failed");
        end
        $finish;
    end

endmodule
