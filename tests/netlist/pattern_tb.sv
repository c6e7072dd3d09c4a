// ============================================================================
// pattern_tb.sv : scan capture patterns through the pads and TAP
// ============================================================================

`timescale 1ns / 1ps

module pattern_tb;

    // Shift edges come every 40 ns. Scan inputs and scan_en change 8 ns after
    // an edge, and stat is strobed 22 ns after it, 18 ns ahead of the next.
    localparam real SHIFT_PERIOD = 40.0;
    localparam real SHIFT_HIGH   = 20.0;
    localparam real DRIVE_DELAY  = 8.0;
    localparam real STROBE_DELAY = 22.0;

    // Capture runs in one window of 50 ns with both clocks at their mission
    // periods
    localparam real CAPTURE_GAP    = 80.0;
    localparam real CAPTURE_WINDOW = 50.0;
    localparam real CORE_PERIOD    = 8.333;
    localparam real CORE_HIGH      = 4.166;
    localparam real ADC_HIGH       = 25.0;
    localparam int  CORE_PULSES    = 6;

    localparam real TCK_PERIOD = 100.0;
    localparam real TMS_DELAY  = 20.0;

    // In MBIST clk_adc runs at exactly six clk_core periods and rises half a
    // clk_core period after it. With 50 ns the phase drifts, and the timed
    // runs then fail the setup check of the sample FIFO's synchronizers.
    localparam real ADC_OFFSET     = 4.166;
    localparam real MBIST_ADC_HIGH = 3.0 * CORE_PERIOD;
    localparam real READY_LIMIT    = 200_000.0;
    localparam real MBIST_LIMIT    = 100_000.0;
    localparam int  STAT_READY     = 0;
    localparam int  STAT_BUSY      = 3;

    localparam logic [3:0]  IR_MBIST_RUN    = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0]  IR_SCAN_CFG     = 4'b1010;
    localparam logic [2:0]  SCAN_CFG_RESET  = 3'b100;
    localparam logic [47:0] MBIST_PASS      = 48'h3;

    logic        clk_core = 1'b0;
    logic        clk_adc = 1'b0;
    logic        tck = 1'b0;
    logic        rst_n = 1'b0;
    logic        trst_n = 1'b0;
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

    int failures = 0;

    `include "bist_en_check.svh"
    `include "enable_check.svh"

    // ------------------------------------------------------------------------
    // TAP host
    // ------------------------------------------------------------------------

    // Entered TMS_DELAY after a rising tck; tdo is read just before the next
    // rising edge, since it changes on the falling one
    task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_PERIOD / 2.0 - TMS_DELAY);
        tck = 1'b0;
        #(TCK_PERIOD / 2.0 - 5.0);
        tdo_value = tdo;
        #(5.0);
        tck = 1'b1;
        #(TMS_DELAY);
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

    task automatic tap_dr(input int length, input logic [47:0] value, output logic [47:0] captured);
        captured = '0;
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (int index = 0; index < length; index++) begin
            tap_cycle(index == length - 1, value[index], captured[index]);
        end
        tap_step(1'b1);
        tap_step(1'b0);
    endtask

    // Written, then written again to read the value back
    task automatic write_scan_cfg(input logic [2:0] value);
        logic [47:0] previous;
        logic [47:0] readback;
        tap_ir(IR_SCAN_CFG);
        tap_dr(3, 48'(value), previous);
        tap_dr(3, 48'(value), readback);
        $display("SCAN_CFG %b written at %0.1f us, was %b, reads %b", value, $realtime / 1000.0,
                 previous[2:0], readback[2:0]);
        if (readback[2:0] !== value) begin
            failures++;
            $error("SCAN_CFG reads %b after writing %b", readback[2:0], value);
        end
    endtask

    // ------------------------------------------------------------------------
    // MBIST ahead of the patterns
    // ------------------------------------------------------------------------

    logic mission_clocks = 1'b0;

    // A run with an injected fault keeps going past a failed MBIST step, so
    // that every pattern still unloads
    logic keep_going = 1'b0;

    always @(posedge mission_clocks) begin
        fork
            while (mission_clocks) begin
                clk_core = 1'b1;
                #(CORE_HIGH);
                clk_core = 1'b0;
                #(CORE_PERIOD - CORE_HIGH);
            end
            begin
                #(ADC_OFFSET);
                while (mission_clocks) begin
                    clk_adc = 1'b1;
                    #(MBIST_ADC_HIGH);
                    clk_adc = 1'b0;
                    #(MBIST_ADC_HIGH);
                end
            end
        join
    end

    task automatic wait_stat(input int bit_index, input logic value, input real limit, input string what);
        fork
            wait (stat[bit_index] === value);
            #(limit);
        join_any
        disable fork;
        if (stat[bit_index] !== value) begin
            $display("pattern_tb FAIL: %s, stat[%0d] not %b after %0.1f us", what, bit_index, value,
                     limit / 1000.0);
            if (!keep_going) begin
                $fatal(1);
            end
            failures++;
        end
    endtask

    // The SRAM models start with every word unknown. March C- ends with every
    // word written, and the twiddle banks are rebuilt after it, so the
    // functional reads in shift return known data.
    task automatic run_mbist();
        logic [47:0] status;
        int          polls;
        realtime     start;

        // The clocks start once the chip has settled into reset, or flops held
        // in reset fail setup checks in the timed runs
        #(100.0);
        mission_clocks = 1'b1;
        trst_n = 1'b1;
        #(400.0);
        rst_n = 1'b1;
        wait_stat(STAT_READY, 1'b1, READY_LIMIT, "twiddle tables after reset");

        repeat (5) tap_step(1'b1);
        tap_step(1'b0);
        tap_ir(IR_MBIST_RUN);
        start = $realtime;
        repeat (3) tap_step(1'b0);
        wait_stat(STAT_BUSY, 1'b1, MBIST_LIMIT, "MBIST start");
        wait_stat(STAT_BUSY, 1'b0, MBIST_LIMIT, "MBIST end");
        wait_stat(STAT_READY, 1'b1, READY_LIMIT, "twiddle tables after MBIST");

        tap_ir(IR_MBIST_STATUS);
        polls = 0;
        do begin
            tap_dr(48, '0, status);
            polls++;
        end while (status[0] !== 1'b1 && polls < 20);
        $display("MBIST_STATUS 0x%012h after %0d reads, requested at %0.1f us, read at %0.1f us",
                 status, polls, start / 1000.0, $realtime / 1000.0);
        if (status !== MBIST_PASS) begin
            $display("pattern_tb FAIL: MBIST_STATUS 0x%012h, not 0x%012h", status, MBIST_PASS);
            if (!keep_going) begin
                $fatal(1);
            end
            failures++;
        end

        mission_clocks = 1'b0;
        #(2.0 * MBIST_ADC_HIGH + CORE_PERIOD);
    endtask

    // ------------------------------------------------------------------------
    // Shift and capture
    // ------------------------------------------------------------------------

    int    load_file;
    int    unload_file;
    string domain_name;

    // Starts at a shift edge, real or not, and ends at the last edge of the load
    task automatic shift_phase(input int phase, input int cycles);
        logic [7:0] scan_in;
        $fwrite(unload_file, "phase %0d\n", phase);
        for (int shift = 0; shift < cycles; shift++) begin
            if ($fscanf(load_file, "%h\n", scan_in) != 1) begin
                $fatal(1, "load of phase %0d ends after %0d words", phase, shift);
            end
            #(DRIVE_DELAY);
            scan_en    = 1'b1;
            adc_i[3:0] = scan_in[3:0];
            adc_q[3:0] = scan_in[7:4];
            #(STROBE_DELAY - DRIVE_DELAY);
            $fwrite(unload_file, "%b\n", stat);
            #(SHIFT_PERIOD - STROBE_DELAY);
            clk_core = 1'b1;
            clk_adc  = 1'b1;
            clk_core <= #(SHIFT_HIGH) 1'b0;
            clk_adc  <= #(SHIFT_HIGH) 1'b0;
        end
    endtask

    // Both clocks pulse in the window, so the root gate of the domain that
    // SCAN_CFG does not select must hold it still. Where scan_en falls with
    // the clocks high, the gates' latches take it only once the clocks fall.
    task automatic capture(input logic adc_domain);
        #(DRIVE_DELAY);
        scan_en = 1'b0;
        #(CAPTURE_GAP - DRIVE_DELAY);
        fork
            begin
                clk_adc = 1'b1;
                #(ADC_HIGH);
                clk_adc = 1'b0;
            end
            begin
                repeat (adc_domain ? CORE_PULSES : 1) begin
                    clk_core = 1'b1;
                    #(CORE_HIGH);
                    clk_core = 1'b0;
                    #(CORE_PERIOD - CORE_HIGH);
                end
            end
            #(CAPTURE_WINDOW);
        join
    endtask

    // ------------------------------------------------------------------------
    // Same-word reads and writes of the two-port banks
    // ------------------------------------------------------------------------

    // An edge at which port A reads the word that port B writes leaves A_DOUT
    // undefined until port A reads again. The kit's model gives the old word
    // and a timed run the new one, so with +mark_collisions A_DOUT is forced
    // to X from just after that edge until just after port A's next clean
    // read. The delay keeps the capture at the same edge on the previous word.
    localparam real COLLISION_MARK_DELAY = 1.0;
    localparam int  COLLISIONS_SHOWN     = 50;

    `include "collision_banks.svh"

    logic mark_collisions = 1'b0;
    int   capture_pattern = -1;
    int   collision_capture [COLLISION_BANKS];
    int   collision_shift [COLLISION_BANKS];
    int   collision_counts [int];
    int   collision_total = 0;
    logic [COLLISION_BANKS-1:0] collision_marked = '0;

    initial begin
        foreach (collision_capture[bank]) begin
            collision_capture[bank] = 0;
            collision_shift[bank]   = 0;
        end
    end

    task automatic collision_event(input int bank);
        logic capture_edge;
        capture_edge = (scan_en === 1'b0);
        collision_total++;
        if (capture_edge) begin
            collision_capture[bank]++;
            collision_counts[capture_pattern * COLLISION_BANKS + bank]++;
        end else begin
            collision_shift[bank]++;
        end
        if (collision_total <= COLLISIONS_SHOWN) begin
            $display("collision: %s pattern %0d %s edge, address 0x%02h at %0.3f ns",
                     collision_names[bank], capture_pattern, capture_edge ? "capture" : "shift",
                     collision_read_addresses[bank], $realtime);
        end
    endtask

    for (genvar bank = 0; bank < COLLISION_BANKS; bank++) begin : g_collision
        always @(posedge collision_clocks[bank]) begin
            if (test_mode === 1'b1 && collision_reads[bank] === 1'b1) begin
                if (collision_writes[bank] === 1'b1
                    && collision_read_addresses[bank] === collision_write_addresses[bank]) begin
                    collision_event(bank);
                    if (mark_collisions) begin
                        #(COLLISION_MARK_DELAY);
                        collision_hold(bank, 1'b1);
                        collision_marked[bank] = 1'b1;
                    end
                end else if (collision_marked[bank]) begin
                    #(COLLISION_MARK_DELAY);
                    collision_hold(bank, 1'b0);
                    collision_marked[bank] = 1'b0;
                end
            end
        end
    end

    task automatic collision_report();
        int capture_total;
        int shift_total;
        capture_total = 0;
        shift_total   = 0;
        $display("");
        $display("pattern  bank            collisions");
        foreach (collision_counts[key]) begin
            $display("%7d  %-14s  %10d", key / COLLISION_BANKS, collision_names[key % COLLISION_BANKS],
                     collision_counts[key]);
        end
        $display("");
        $display("bank            capture    shift");
        for (int bank = 0; bank < COLLISION_BANKS; bank++) begin
            $display("%-14s  %7d  %7d", collision_names[bank], collision_capture[bank],
                     collision_shift[bank]);
            capture_total += collision_capture[bank];
            shift_total   += collision_shift[bank];
        end
        $display("collisions: %0d at capture edges, %0d at shift edges, marking %s", capture_total,
                 shift_total, mark_collisions ? "on" : "off");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    string      load_path;
    string      unload_path;
    int         phase;
    int         index;
    int         cycles;
    int         patterns = 0;
    logic       swap_domain;
    logic       adc_domain;
    logic [2:0] scan_cfg;

    initial begin
        if (!$value$plusargs("loads=%s", load_path) || !$value$plusargs("unload=%s", unload_path)) begin
            $fatal(1, "no load or unload file given (+loads=FILE +unload=FILE)");
        end
        swap_domain     = $test$plusargs("swap_domain");
        mark_collisions = $test$plusargs("mark_collisions");
        keep_going      = $test$plusargs("keep_going");
        load_file       = $fopen(load_path, "r");
        unload_file     = $fopen(unload_path, "w");
        if (load_file == 0 || unload_file == 0) begin
            $fatal(1, "cannot open %s or %s", load_path, unload_path);
        end
        if ($fscanf(load_file, "cycles %d\n", cycles) != 1 || cycles <= 0) begin
            $fatal(1, "load file %s does not begin with its shift count", load_path);
        end

        run_mbist();

        // trst_n sets SCAN_CFG to 100 with TMS high. rst_n stays high and
        // test_mode at 1 for the rest of the run.
        test_mode = 1'b1;
        scan_en   = 1'b1;
        tms       = 1'b1;
        trst_n    = 1'b0;
        #(100.0);
        trst_n = 1'b1;
        #(TMS_DELAY);
        repeat (2) tap_step(1'b1);
        tap_step(1'b0);
        scan_cfg = SCAN_CFG_RESET;
        #(SHIFT_PERIOD);

        phase = 0;
        forever begin
            if ($fscanf(load_file, "phase %d %s\n", index, domain_name) != 2 || index != phase) begin
                $fatal(1, "load file: no header for phase %0d", phase);
            end
            shift_phase(phase, cycles);
            if (domain_name == "none") begin
                break;
            end

            // The planted fault selects the other domain than the one pulsed
            adc_domain = (domain_name == "adc");
            if ({2'b10, adc_domain ^ swap_domain} != scan_cfg) begin
                scan_cfg = {2'b10, adc_domain ^ swap_domain};
                #(SHIFT_PERIOD);
                write_scan_cfg(scan_cfg);
                #(SHIFT_PERIOD);
            end
            capture_pattern = index;
            capture(adc_domain);
            patterns++;
            phase++;
        end
        $fclose(unload_file);
        bist_en_report();
        enable_report();
        collision_report();

        $display("");
        if (failures != 0 || bist_en_total != 0 || enable_total != 0) begin
            $display("pattern_tb FAIL with %0d errors, %0d BIST_EN moves and %0d MEN violations", failures,
                     bist_en_total, enable_total);
            $fatal(1);
        end
        $display("pattern_tb DONE %0d patterns, %0d shifts a load", patterns, cycles);
        $finish;
    end

endmodule
