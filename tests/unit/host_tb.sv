// ============================================================================
// host_tb.sv : SPI register access at 120 MHz and 100 MHz core clocks
// ============================================================================

`timescale 1ns / 1ps

module host_tb;

    localparam int CHANNELS = 3;

    // 10 MHz SPI clock
    localparam real SCLK_HALF = 50.0;

    real  clk_half = 4.1665;
    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #(clk_half) clk = ~clk;

    // ------------------------------------------------------------------------
    // Design and unit models
    // ------------------------------------------------------------------------

    logic                      spi_sclk = 1'b0;
    logic                      spi_cs_n = 1'b1;
    logic                      spi_mosi = 1'b0;
    logic                      spi_miso;
    logic                      irq;
    logic                      acq_enable;
    logic                      adc_reset;
    logic                      tx_enable;
    logic                      code_autostep;
    logic [CHANNELS-1:0]       channel_enable;
    logic [31:0]               capture_nco;
    logic [9:0]                acq_code_seed;
    logic [9:0]                acq_code_start;
    logic                      code_load;
    logic [9:0]                tx_seed;
    logic [22:0]               pps_out_phase;
    logic [CHANNELS-1:0][9:0]  ch_seed;
    logic [CHANNELS-1:0][9:0]  ch_start_chip;
    logic [CHANNELS-1:0][31:0] ch_start_count;
    logic [CHANNELS-1:0][31:0] ch_carrier;
    logic [CHANNELS-1:0][31:0] ch_code_freq;
    logic [CHANNELS-1:0][27:0] ch_gains;
    logic [CHANNELS-1:0][31:0] ch_lock_thr;
    logic                      acq_ready = 1'b0;
    logic                      acq_busy = 1'b0;
    logic                      record_valid = 1'b0;
    logic                      mbist_busy = 1'b0;
    logic [5:0]                flag_pulse = '0;
    logic [5:0]                flag_at_write = '0;
    logic [5:0]                flags;
    logic [13:0]               status;
    logic [39:0]               sample_count = 40'h12_3456_789A;
    logic                      result_new;
    logic                      publish = 1'b0;
    logic [39:0]               result_tag = '0;
    logic [4:0][16:0]          result_peak = '0;
    logic [4:0][8:0]           result_lag = '0;
    logic [4:0][25:0]          result_sum = '0;
    logic                      read_lo;
    logic [63:0]               record;
    logic [CHANNELS-1:0]       ch_running = '0;
    logic [CHANNELS-1:0]       ch_code_lock = '0;
    logic [CHANNELS-1:0]       ch_carrier_lock = '0;
    logic [CHANNELS-1:0][15:0] ch_q = '0;
    logic [CHANNELS-1:0][31:0] ch_carrier_now = '0;
    logic [CHANNELS-1:0][31:0] ch_prompt = '0;

    // A flag can also be raised in the very cycle of a register write
    assign flags = flag_pulse | (flag_at_write & {6{u_host.write_strobe}});

    host_interface #(
        .CHANNELS (CHANNELS)
    ) u_host (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .irq             (irq),
        .acq_enable      (acq_enable),
        .adc_reset       (adc_reset),
        .tx_enable       (tx_enable),
        .code_autostep   (code_autostep),
        .channel_enable  (channel_enable),
        .capture_nco     (capture_nco),
        .acq_code_seed   (acq_code_seed),
        .acq_code_start  (acq_code_start),
        .code_load       (code_load),
        .tx_seed         (tx_seed),
        .pps_out_phase   (pps_out_phase),
        .ch_seed         (ch_seed),
        .ch_start_chip   (ch_start_chip),
        .ch_start_count  (ch_start_count),
        .ch_carrier      (ch_carrier),
        .ch_code_freq    (ch_code_freq),
        .ch_gains        (ch_gains),
        .ch_lock_thr     (ch_lock_thr),
        .acq_ready       (acq_ready),
        .acq_busy        (acq_busy),
        .record_valid    (record_valid),
        .mbist_busy      (mbist_busy),
        .fifo_overflow   (flags[0]),
        .frame_overrun   (flags[1]),
        .record_overflow (flags[2]),
        .result_new      (result_new),
        .mbist_dropped   (flags[4]),
        .adc_overrange   (flags[5]),
        .status          (status),
        .sample_count    (sample_count),
        .result_tag      (result_tag),
        .result_peak     (result_peak),
        .result_lag      (result_lag),
        .result_sum      (result_sum),
        .read_lo         (read_lo),
        .record          (record),
        .ch_running      (ch_running),
        .ch_code_lock    (ch_code_lock),
        .ch_carrier_lock (ch_carrier_lock),
        .ch_q            (ch_q),
        .ch_carrier_now  (ch_carrier_now),
        .ch_prompt       (ch_prompt)
    );

    assign result_new = flags[3] | publish;

    // Read register of the timestamp unit, copied and popped on read_lo
    logic [63:0] record_queue[$];
    int          read_lo_count = 0;
    int          code_load_count = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record <= '0;
        end else if (read_lo) begin
            read_lo_count <= read_lo_count + 1;
            if (record_queue.size() != 0) begin
                record <= record_queue.pop_front() | (64'd1 << 57);
            end else begin
                record <= '0;
            end
        end
    end

    always @(posedge clk) begin
        if (code_load) begin
            code_load_count <= code_load_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // SPI host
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

    // Sends the first length bits of a frame, MSB first, and samples
    // spi_miso on every rising edge
    task automatic frame(input logic [39:0] bits, input int length, output logic [31:0] miso_bits);
        miso_bits = '0;
        #($urandom_range(0, 9));
        spi_cs_n = 1'b0;
        for (int index = 0; index < length; index++) begin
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

    task automatic write_register(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        frame({1'b0, address, data}, 40, ignored);
    endtask

    task automatic read_register(input logic [6:0] address, output logic [31:0] data);
        frame({1'b1, address, 32'h0}, 40, data);
    endtask

    task automatic expect_read(input string name, input logic [6:0] address, input logic [31:0] expected);
        logic [31:0] data;
        read_register(address, data);
        if (data != expected) begin
            $display("%s: address 0x%02h read 0x%08h, expected 0x%08h", name, address, data, expected);
        end
        check(name, data == expected);
    endtask

    task automatic write_read(input string name, input logic [6:0] address, input logic [31:0] data,
                              input logic [31:0] mask);
        write_register(address, data);
        expect_read(name, address, data & mask);
    endtask

    task automatic pulse_flag(input int index);
        @(posedge clk);
        flag_pulse[index] <= 1'b1;
        @(posedge clk);
        flag_pulse[index] <= 1'b0;
    endtask

    // spi_miso must settle well inside the half period before the host samples
    realtime last_fall = 0.0;
    realtime miso_delay = 0.0;

    always @(negedge spi_sclk) begin
        last_fall = $realtime;
    end

    always @(spi_miso) begin
        if (!spi_cs_n && $realtime - last_fall > miso_delay) begin
            miso_delay = $realtime - last_fall;
        end
    end

    // ------------------------------------------------------------------------
    // Gated clocks
    // ------------------------------------------------------------------------

    // The setting and holding registers see a clock edge only with a write
    // or a RESULT_TAG_LO read
    int write_cycles   = 0;
    int copy_cycles    = 0;
    int settings_edges = 0;
    int hold_edges     = 0;

    always @(posedge clk) begin
        if (u_host.write_strobe) begin
            write_cycles++;
        end
        if (u_host.result_copy) begin
            copy_cycles++;
        end
    end

    always @(posedge u_host.settings_clk) begin
        settings_edges++;
    end

    always @(posedge u_host.hold_clk) begin
        hold_edges++;
    end

    // ------------------------------------------------------------------------
    // Test sequence, run once per core clock
    // ------------------------------------------------------------------------

    task automatic run_tests();
        logic [31:0] data;
        int          loads;
        int          pops;

        // Held in reset: writes are ignored and reads return zero
        rst_n       = 1'b0;
        result_tag  = '0;
        result_peak = '0;
        result_lag  = '0;
        result_sum  = '0;
        #(100.0);
        write_register(7'h01, 32'hFFFF_FFFF);
        read_register(7'h00, data);
        check("read in reset is zero", data == 32'h0);
        check("write in reset ignored", !acq_enable && !adc_reset);
        rst_n = 1'b1;
        #(100.0);

        expect_read("CHIP_ID", 7'h00, 32'h7713_0001);
        expect_read("RESULT_TAG_LO before any set", 7'h10, 32'h0);
        expect_read("RESULT_TAG_HI before any set", 7'h11, 32'h0);

        // Setting registers
        write_read("CONTROL", 7'h01, 32'hFFFF_FFFF, 32'h0000_007F);
        check("CONTROL outputs", acq_enable && adc_reset && tx_enable && code_autostep
                                 && channel_enable == 3'b111);
        write_read("CONTROL fields", 7'h01, 32'h0000_0055, 32'h0000_007F);
        check("CONTROL outputs again", acq_enable && !adc_reset && tx_enable && !code_autostep
                                       && channel_enable == 3'b101);
        write_read("IRQ_ENABLE", 7'h03, 32'hFFFF_FFFF, 32'h0000_3F0F);
        write_register(7'h03, 32'h0);
        write_read("CAPTURE_NCO", 7'h04, 32'h8765_4321, 32'hFFFF_FFFF);
        check("CAPTURE_NCO output", capture_nco == 32'h8765_4321);
        loads = code_load_count;
        write_read("ACQ_CODE", 7'h05, 32'hFFFF_FFFF, 32'h03FF_03FF);
        write_read("ACQ_CODE fields", 7'h05, 32'h0155_02AA, 32'h03FF_03FF);
        check("ACQ_CODE outputs", acq_code_seed == 10'h2AA && acq_code_start == 10'h155);
        check("code_load once per write", code_load_count == loads + 2);
        write_read("TX_CODE", 7'h06, 32'hFFFF_FFFF, 32'h0000_03FF);
        check("TX_CODE output", tx_seed == 10'h3FF);
        write_read("PPS_OUT_PHASE", 7'h07, 32'hFFFF_FFFF, 32'h007F_FFFF);
        write_read("PPS_OUT_PHASE value", 7'h07, 32'd4_999_999, 32'h007F_FFFF);
        check("PPS_OUT_PHASE output", pps_out_phase == 23'd4_999_999);

        // Read-only and unlisted addresses
        write_register(7'h00, 32'h0);
        expect_read("CHIP_ID ignores writes", 7'h00, 32'h7713_0001);
        expect_read("SAMPLE_COUNT_LO", 7'h08, 32'h3456_789A);
        expect_read("SAMPLE_COUNT_HI", 7'h09, 32'h0000_0012);
        write_read("unlisted 0x0A", 7'h0A, 32'hFFFF_FFFF, 32'h0);
        write_read("unlisted 0x23", 7'h23, 32'hFFFF_FFFF, 32'h0);
        write_read("unlisted 0x3F", 7'h3F, 32'hFFFF_FFFF, 32'h0);
        write_read("channel 3 absent", 7'h70, 32'hFFFF_FFFF, 32'h0);
        write_read("channel offset 9", 7'h49, 32'hFFFF_FFFF, 32'h0);

        // A write cut short changes nothing
        write_register(7'h04, 32'h1111_1111);
        begin
            logic [31:0] ignored;
            frame({1'b0, 7'h04, 32'h2222_2222}, 39, ignored);
        end
        expect_read("cut-short write", 7'h04, 32'h1111_1111);

        // STATUS: live bits, sticky flags and W1C
        acq_ready    = 1'b1;
        record_valid = 1'b1;
        #(20.0);
        expect_read("STATUS live", 7'h02, 32'h0000_0005);
        acq_ready    = 1'b0;
        acq_busy     = 1'b1;
        mbist_busy   = 1'b1;
        record_valid = 1'b0;
        #(20.0);
        expect_read("STATUS live again", 7'h02, 32'h0000_000A);
        acq_busy   = 1'b0;
        mbist_busy = 1'b0;
        for (int index = 0; index < 6; index++) begin
            pulse_flag(index);
            expect_read($sformatf("sticky bit %0d", 8 + index), 7'h02, 32'h1 << (8 + index));
            write_register(7'h02, 32'h1 << (8 + index));
            expect_read($sformatf("W1C bit %0d", 8 + index), 7'h02, 32'h0);
        end
        pulse_flag(0);
        pulse_flag(2);
        write_register(7'h02, 32'h0000_0100);
        expect_read("W1C clears only its bit", 7'h02, 32'h0000_0400);
        flag_at_write[2] = 1'b1;
        write_register(7'h02, 32'h0000_0400);
        flag_at_write[2] = 1'b0;
        expect_read("flag set during its W1C stays", 7'h02, 32'h0000_0400);
        write_register(7'h02, 32'h0000_3F00);

        // Interrupt
        write_register(7'h03, 32'h0000_0200);
        check("irq low", !irq);
        pulse_flag(1);
        #(20.0);
        check("irq on an enabled flag", irq);
        write_register(7'h02, 32'h0000_0200);
        #(20.0);
        check("irq cleared by W1C", !irq);
        pulse_flag(0);
        #(20.0);
        check("irq off for a masked flag", !irq);
        write_register(7'h03, 32'h0000_0001);
        acq_ready = 1'b1;
        #(20.0);
        check("irq on a live bit", irq);
        acq_ready = 1'b0;
        #(20.0);
        check("irq follows the live bit", !irq);
        write_register(7'h03, 32'h0);
        write_register(7'h02, 32'h0000_3F00);

        // Result holding registers
        @(posedge clk);
        result_tag <= 40'hA5_0000_0400;
        for (int bin = 0; bin < 5; bin++) begin
            result_peak[bin] <= 17'h1_0000 + 17'(bin);
            result_lag[bin]  <= 9'h100 + 9'(bin);
            result_sum[bin]  <= 26'h200_0000 + 26'(bin);
        end
        publish <= 1'b1;
        @(posedge clk);
        publish <= 1'b0;
        expect_read("RESULT_TAG_LO copies", 7'h10, 32'h0000_0400);
        @(posedge clk);
        result_tag <= 40'h5A_0000_0800;
        for (int bin = 0; bin < 5; bin++) begin
            result_peak[bin] <= 17'h0_0100;
            result_lag[bin]  <= 9'h001;
            result_sum[bin]  <= 26'h000_0100;
        end
        publish <= 1'b1;
        @(posedge clk);
        publish <= 1'b0;
        expect_read("RESULT_TAG_HI held", 7'h11, 32'h0000_01A5);
        for (int bin = 0; bin < 5; bin++) begin
            expect_read($sformatf("RESULT_PEAK(%0d) held", bin), 7'(7'h12 + 3 * bin), 32'h0001_0000 + bin);
            expect_read($sformatf("RESULT_LAG(%0d) held", bin), 7'(7'h13 + 3 * bin), 32'h0000_0100 + bin);
            expect_read($sformatf("RESULT_SUM(%0d) held", bin), 7'(7'h14 + 3 * bin), 32'h0200_0000 + bin);
        end
        expect_read("RESULT_TAG_LO takes the new set", 7'h10, 32'h0000_0800);
        expect_read("RESULT_PEAK(4) new", 7'h1E, 32'h0000_0100);
        expect_read("RESULT_SUM(4) new", 7'h20, 32'h0000_0100);

        // Records: RECORD_LO pops once, RECORD_HI does not
        record_queue.push_back(64'h8123_4567_89AB_CDEF);
        record_queue.push_back(64'h4000_0000_0000_0001);
        pops = read_lo_count;
        expect_read("RECORD_LO", 7'h21, 32'h89AB_CDEF);
        expect_read("RECORD_HI", 7'h22, 32'h8323_4567);
        expect_read("RECORD_HI again", 7'h22, 32'h8323_4567);
        check("one pop", read_lo_count == pops + 1);
        expect_read("RECORD_LO next", 7'h21, 32'h0000_0001);
        expect_read("RECORD_HI next", 7'h22, 32'h4200_0000);
        expect_read("RECORD_LO empty", 7'h21, 32'h0);
        expect_read("RECORD_HI empty", 7'h22, 32'h0);
        check("three pops", read_lo_count == pops + 3);

        // A read cut short after its command byte still pops
        record_queue.push_back(64'h0000_0000_0000_0077);
        begin
            logic [31:0] ignored;
            frame({1'b1, 7'h21, 32'h0}, 10, ignored);
        end
        check("cut-short read pops", read_lo_count == pops + 4);
        expect_read("record of the cut-short read", 7'h22, 32'h0200_0000);

        // Channel registers
        for (int channel = 0; channel < CHANNELS; channel++) begin
            logic [6:0] base = 7'(7'h40 + 16 * channel);
            logic [31:0] seed = 32'(channel + 1);
            write_read($sformatf("CH_CODE(%0d)", channel), base, 32'hFFFF_FFFF, 32'h03FF_03FF);
            write_read($sformatf("CH_CODE(%0d) fields", channel), base, {6'd0, 10'(100 + channel), 6'd0, 10'(seed)},
                       32'h03FF_03FF);
            write_read($sformatf("CH_START(%0d)", channel), base + 7'd1, 32'hC000_0000 + seed, 32'hFFFF_FFFF);
            write_read($sformatf("CH_CARRIER(%0d)", channel), base + 7'd2, 32'hD000_0000 + seed, 32'hFFFF_FFFF);
            write_read($sformatf("CH_CODE_FREQ(%0d)", channel), base + 7'd3, 32'hE000_0000 + seed, 32'hFFFF_FFFF);
            write_read($sformatf("CH_GAINS(%0d)", channel), base + 7'd4, 32'hFFFF_FFF0 + seed, 32'h0FFF_FFFF);
            write_read($sformatf("CH_LOCK_THR(%0d)", channel), base + 7'd5, 32'hF000_0000 + seed, 32'hFFFF_FFFF);
            check($sformatf("channel %0d outputs", channel),
                  ch_seed[channel] == 10'(seed) && ch_start_chip[channel] == 10'(100 + channel)
                  && ch_start_count[channel] == 32'hC000_0000 + seed
                  && ch_carrier[channel] == 32'hD000_0000 + seed
                  && ch_code_freq[channel] == 32'hE000_0000 + seed
                  && ch_gains[channel] == 28'hFFF_FFF0 + 28'(seed)
                  && ch_lock_thr[channel] == 32'hF000_0000 + seed);
            ch_running[channel]      = 1'b1;
            ch_carrier_lock[channel] = 1'b1;
            ch_q[channel]            = 16'h8001 + 16'(channel);
            ch_carrier_now[channel]  = 32'h1234_0000 + seed;
            ch_prompt[channel]       = 32'h0ABC_0000 + seed;
            write_read($sformatf("CH_STATUS(%0d) read-only", channel), base + 7'd6, 32'hFFFF_FFFF,
                       {16'h8001 + 16'(channel), 16'h0005});
            expect_read($sformatf("CH_CARRIER_NOW(%0d)", channel), base + 7'd7, 32'h1234_0000 + seed);
            expect_read($sformatf("CH_PROMPT(%0d)", channel), base + 7'd8, 32'h0ABC_0000 + seed);
            ch_running[channel]      = 1'b0;
            ch_code_lock[channel]    = 1'b1;
            ch_carrier_lock[channel] = 1'b0;
            expect_read($sformatf("CH_STATUS(%0d) code lock", channel), base + 7'd6,
                        {16'h8001 + 16'(channel), 16'h0002});
            ch_code_lock[channel] = 1'b0;
        end

        // A core reset returns every register to zero
        rst_n = 1'b0;
        #(50.0);
        rst_n = 1'b1;
        #(50.0);
        expect_read("CONTROL after reset", 7'h01, 32'h0);
        expect_read("CH_START(1) after reset", 7'h51, 32'h0);
        expect_read("RESULT_TAG_HI after reset", 7'h11, 32'h0);
    endtask

    initial begin
        #1;
        rst_n = 1'b0;
        #(100.0);
        rst_n = 1'b1;

        $display("core clock 120 MHz");
        run_tests();

        clk_half = 5.0;
        $display("core clock 100 MHz");
        run_tests();

        $display("gated clocks: %0d setting edges for %0d writes, %0d holding edges for %0d copies",
                 settings_edges, write_cycles, hold_edges, copy_cycles);
        check("setting registers clocked on writes alone", settings_edges == write_cycles && write_cycles > 0);
        check("holding registers clocked on copies alone", hold_edges == copy_cycles && copy_cycles > 0);

        $display("latest spi_miso change %0.1f ns after the falling edge", miso_delay);
        check("spi_miso settles within 35 ns", miso_delay < 35.0);

        $display("host_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "host_tb failed");
        end
        $finish;
    end

endmodule
