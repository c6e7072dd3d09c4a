// ============================================================================
// ttm_chip_tb.sv : self-checking top-level testbench of Kilkeelo-TTM
// ============================================================================

`timescale 1ns / 1ps

module ttm_chip_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    // Register map
    localparam logic [6:0] REG_CHIP_ID         = 7'h00;
    localparam logic [6:0] REG_CONTROL         = 7'h01;
    localparam logic [6:0] REG_STATUS          = 7'h02;
    localparam logic [6:0] REG_IRQ_ENABLE      = 7'h03;
    localparam logic [6:0] REG_CAPTURE_NCO     = 7'h04;
    localparam logic [6:0] REG_ACQ_CODE        = 7'h05;
    localparam logic [6:0] REG_TX_CODE         = 7'h06;
    localparam logic [6:0] REG_PPS_OUT_PHASE   = 7'h07;
    localparam logic [6:0] REG_SAMPLE_COUNT_LO = 7'h08;
    localparam logic [6:0] REG_SAMPLE_COUNT_HI = 7'h09;
    localparam logic [6:0] REG_RESULT_TAG_LO   = 7'h10;
    localparam logic [6:0] REG_RESULT_TAG_HI   = 7'h11;
    localparam logic [6:0] REG_RESULT_PEAK     = 7'h12;
    localparam logic [6:0] REG_RECORD_LO       = 7'h21;
    localparam logic [6:0] REG_RECORD_HI       = 7'h22;
    localparam logic [6:0] REG_CHANNEL         = 7'h40;

    // Channel register offsets
    localparam int CH_CODE        = 0;
    localparam int CH_START       = 1;
    localparam int CH_CARRIER     = 2;
    localparam int CH_CODE_FREQ   = 3;
    localparam int CH_GAINS       = 4;
    localparam int CH_LOCK_THR    = 5;
    localparam int CH_STATUS      = 6;
    localparam int CH_CARRIER_NOW = 7;
    localparam int CH_PROMPT      = 8;

    // CONTROL bits
    localparam int CONTROL_ACQ_ENABLE = 0;
    localparam int CONTROL_ADC_RESET  = 1;
    localparam int CONTROL_TX_ENABLE  = 2;
    localparam int CONTROL_AUTOSTEP   = 3;
    localparam int CONTROL_CHANNEL    = 4;

    // STATUS bits, also the order of stat[7:0]
    localparam int ACQ_READY       = 0;
    localparam int ACQ_BUSY        = 1;
    localparam int RECORD_VALID    = 2;
    localparam int MBIST_BUSY      = 3;
    localparam int FIFO_OVERFLOW   = 8;
    localparam int FRAME_OVERRUN   = 9;
    localparam int RECORD_OVERFLOW = 10;
    localparam int RESULT_NEW      = 11;
    localparam int MBIST_DROPPED   = 12;
    localparam int ADC_OVERRANGE   = 13;

    localparam int STAT_FIFO_OVERFLOW   = 4;
    localparam int STAT_FRAME_OVERRUN   = 5;
    localparam int STAT_RECORD_OVERFLOW = 6;

    localparam logic [31:0] CHIP_ID_VALUE = 32'h7713_0001;
    localparam logic [31:0] IDCODE_TOLD   = 32'h7A11_0001;

    // TAP instructions
    localparam logic [3:0] IR_IDCODE       = 4'b0001;
    localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_SCAN_CFG     = 4'b1010;
    localparam logic [3:0] IR_BYPASS       = 4'b1111;

    // Records
    localparam logic [1:0] RECORD_EPOCH    = 2'd0;
    localparam logic [1:0] RECORD_PPS      = 2'd1;
    localparam logic [1:0] RECORD_TRANSMIT = 2'd2;
    localparam int         WORD_FRACTION   = 8192;

    // Stream geometry
    localparam int FRAME_SAMPLES   = 1024;
    localparam int CODE_CHIPS      = 1023;
    localparam int HALF_CHIPS      = 2046;
    localparam int TX_PERIOD_EDGES = 8 * CODE_CHIPS;
    localparam int FRAME_LIMIT     = 24576;
    localparam int MBIST_LIMIT     = 11999;

    // Vector sizes
    localparam int MAX_WORDS        = 1 << 18;
    localparam int MAX_WRITES       = 1024;
    localparam int MAX_RESULT_LINES = 17 * 128;
    localparam int MAX_RECORDS      = 4096;
    localparam int SET_LINES        = 17;

    localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

    // ========================================================================
    // Chip
    // ========================================================================

    logic        clk_core  = 1'b0;
    logic        clk_adc   = 1'b0;
    logic        tck       = 1'b0;
    logic        rst_n     = 1'b1;
    logic        trst_n    = 1'b1;
    logic        pps_in    = 1'b0;
    logic [11:0] adc_i     = '0;
    logic [11:0] adc_q     = '0;
    logic        adc_ovr_i = 1'b0;
    logic        adc_ovr_q = 1'b0;
    logic        spi_sclk  = 1'b0;
    logic        spi_cs_n  = 1'b1;
    logic        spi_mosi  = 1'b0;
    logic        tms       = 1'b1;
    logic        tdi       = 1'b0;
    logic        scan_en   = 1'b0;
    logic        test_mode = 1'b0;
    wire         spi_miso;
    wire         irq;
    wire         pps_out;
    wire  [7:0]  stat;
    wire         mod_chip;
    wire         mod_epoch;
    wire         mod_tx_en;
    wire         tdo;

    ttm_chip dut (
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

    // ========================================================================
    // Run control
    // ========================================================================

    string test_name      = "";
    string case_root      = "tests/cases/bench/";
    bit    verbose        = 1'b0;
    int    error_count    = 0;
    int    check_count    = 0;
    real   watchdog_us    = 500.0;
    bit    watchdog_armed = 1'b0;
    bit    reset_seen     = 1'b0;

    task automatic fail(input string message);
        error_count++;
        $error("%s at %0.1f ns: %s", test_name, $realtime, message);
    endtask

    task automatic check(input bit condition, input string message);
        check_count++;
        if (!condition) fail(message);
    endtask

    task automatic check_value(input string what, input logic [63:0] actual, input logic [63:0] expected);
        check_count++;
        if (actual !== expected)
            fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, actual, expected));
    endtask

    task automatic finish_run();
        $display("%s: %0d checks, %0d errors", test_name, check_count, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Deadline, extended per case
    initial begin : watchdog
        wait (watchdog_armed);
        while ($realtime < watchdog_us * 1000.0) #10000.0;
        fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
        finish_run();
    end

    task automatic extend_watchdog(input real more_us);
        if ($realtime / 1000.0 + more_us > watchdog_us) watchdog_us = $realtime / 1000.0 + more_us;
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================

    longint adc_edge       = 0;
    longint word_zero_edge = NEVER;
    longint stop_word      = NEVER;
    bit     adc_live       = 1'b0;

    real core_period = 8.333;
    real adc_period  = 50.0;
    real tck_period  = 100.0;
    int  adc_ratio   = 0;
    bit  clocks_on   = 1'b0;
    bit  adc_hold    = 1'b0;
    bit  adc_stopped = 1'b1;

    always begin : core_clock
        wait (clocks_on);
        #(core_period / 2.0) clk_core = ~clk_core;
    end

    always begin : tap_clock
        wait (clocks_on);
        #(tck_period / 2.0) tck = ~tck;
    end

    // clk_adc runs free, or locked to clk_core with adc_ratio cycles a period
    // and its edges on falling clk_core edges. It stops before a rising edge
    // that would register a word past stop_word.
    always begin : adc_clock
        if (adc_live && adc_edge + 1 - word_zero_edge > stop_word) adc_hold = 1'b1;
        if (!clocks_on || adc_hold) begin
            clk_adc     = 1'b0;
            adc_stopped = 1'b1;
            wait (clocks_on && !adc_hold);
            adc_stopped = 1'b0;
        end
        if (adc_ratio > 0) begin
            @(negedge clk_core);
            clk_adc = 1'b1;
            repeat (adc_ratio / 2) @(negedge clk_core);
            clk_adc = 1'b0;
            repeat (adc_ratio - adc_ratio / 2 - 1) @(negedge clk_core);
        end else begin
            #(adc_period / 2.0) clk_adc = 1'b1;
            #(adc_period / 2.0) clk_adc = 1'b0;
        end
    end

    task automatic hold_adc();
        adc_hold = 1'b1;
        wait (adc_stopped);
    endtask

    task automatic release_adc();
        adc_hold = 1'b0;
        wait (!adc_stopped);
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    // ========================================================================
    // Counters
    // ========================================================================

    longint core_cycle     = 0;
    longint adc_edge_cycle = 0;
    longint count_base     = 0;
    longint frame_end_cycle [longint];

    always @(posedge clk_core) core_cycle <= core_cycle + 1;

    // Frame ends by tag
    always @(posedge clk_adc) begin : adc_edges
        longint word;
        longint sample;
        adc_edge       = adc_edge + 1;
        adc_edge_cycle = core_cycle;
        word           = adc_edge - word_zero_edge;
        if (adc_live && word >= 0 && word % 4 == 3) begin
            sample = count_base + word / 4;
            if (sample % FRAME_SAMPLES == FRAME_SAMPLES - 1)
                frame_end_cycle[sample - (FRAME_SAMPLES - 1)] = core_cycle;
        end
    end

    // Words and samples sent
    function automatic longint words_registered();
        if (!adc_live || adc_edge < word_zero_edge) return 0;
        return adc_edge - word_zero_edge + 1;
    endfunction

    function automatic longint bench_count();
        return count_base + words_registered() / 4;
    endfunction

    // Future edges of a locked clk_adc
    function automatic longint edge_cycle(input longint edge_number);
        return adc_edge_cycle + longint'(adc_ratio) * (edge_number - adc_edge);
    endfunction

    function automatic longint word_edge(input longint word);
        return word_zero_edge + word;
    endfunction

    task automatic wait_word(input longint word);
        while (!adc_live || adc_edge < word_edge(word)) @(posedge clk_adc);
    endtask

    task automatic wait_sample(input longint sample);
        while (bench_count() < sample) @(posedge clk_adc);
    endtask

    // ========================================================================
    // Vectors
    // ========================================================================

    logic [31:0] vector_words   [MAX_WORDS];
    logic [71:0] vector_writes  [MAX_WRITES];
    logic [63:0] vector_results [MAX_RESULT_LINES];
    logic [63:0] vector_records [MAX_RECORDS];
    longint word_total    = 0;
    int     write_total   = 0;
    int     result_total  = 0;
    int     record_total  = 0;
    longint vector_offset = 0;
    bit     word_noise    = 1'b0;
    longint replay_from   = -1;
    longint replay_base   = 0;
    longint replay_period = 0;

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic clear_vectors();
        foreach (vector_words[i])   vector_words[i]   = '1;
        foreach (vector_writes[i])  vector_writes[i]  = '1;
        foreach (vector_results[i]) vector_results[i] = '1;
        foreach (vector_records[i]) vector_records[i] = '1;
        word_total   = 0;
        write_total  = 0;
        result_total = 0;
        record_total = 0;
    endtask

    // Case files
    task automatic load_case(input string name, output bit found);
        string directory;
        int    lines;
        directory = {case_root, name, "/"};
        clear_vectors();
        found = file_exists({directory, "adc_words.hex"});
        if (!found) return;
        $readmemh({directory, "adc_words.hex"}, vector_words);
        while (word_total < MAX_WORDS && vector_words[word_total] !== '1) word_total++;
        if (file_exists({directory, "writes.hex"})) begin
            $readmemh({directory, "writes.hex"}, vector_writes);
            while (write_total < MAX_WRITES && vector_writes[write_total] !== '1) write_total++;
        end
        if (file_exists({directory, "results.hex"})) begin
            $readmemh({directory, "results.hex"}, vector_results);
            lines = 0;
            while (lines < MAX_RESULT_LINES && vector_results[lines] !== '1) lines++;
            if (lines % SET_LINES != 0)
                fail($sformatf("%sresults.hex has %0d lines, not a multiple of %0d", directory, lines, SET_LINES));
            result_total = lines / SET_LINES;
        end
        if (file_exists({directory, "records.hex"})) begin
            $readmemh({directory, "records.hex"}, vector_records);
            while (record_total < MAX_RECORDS && vector_records[record_total] !== '1) record_total++;
        end
        $display("%s: %s: %0d words, %0d writes, %0d result sets, %0d epoch records",
                 test_name, directory, word_total, write_total, result_total, record_total);
        extend_watchdog(real'(word_total) * adc_period / 1000.0 + 1000.0);
    endtask

    // ========================================================================
    // ADC words and 1PPS
    // ========================================================================

    longint overrange_word = -1;
    longint overrange_at   = NEVER;
    int     overrange_bit  = 24;
    longint pps_words [$];
    longint pps_low_edge = 0;
    logic [63:0] expect_pps [$];

    // Vectors, replayed frames or noise
    function automatic logic [25:0] word_value(input longint word);
        if (replay_from >= 0 && word >= replay_from)
            return vector_words[replay_base + (word - replay_from) % replay_period][25:0];
        if (word >= 0 && word < word_total) return rotate_word(vector_words[word][25:0], word);
        if (word_noise) return {2'b00, 12'($urandom), 12'($urandom)};
        return '0;
    endfunction

    // With CAPTURE_NCO a quarter turn a word from rotate_from on, each word
    // is turned ahead by the mixer's own angle. The mixer's products are then
    // those of the unturned word at phase 0, so the vectors' results hold.
    longint rotate_from = NEVER;

    localparam logic [31:0] QUARTER_TURN = 32'h4000_0000;

    function automatic logic [25:0] rotate_word(input logic [25:0] value, input longint word);
        logic signed [11:0] i;
        logic signed [11:0] q;
        if (word < rotate_from) return value;
        i = value[11:0];
        q = value[23:12];
        case ((word - rotate_from) % 4)
            1:       return {value[25:24], i, -q};
            2:       return {value[25:24], -q, -i};
            3:       return {value[25:24], -i, q};
            default: return value;
        endcase
    endfunction

    function automatic logic [63:0] make_record(input logic [1:0] kind, input logic [1:0] channel,
                                                input logic [1:0] lock, input longint count,
                                                input longint fraction);
        logic [39:0] count_bits;
        logic [15:0] fraction_bits;
        count_bits    = count[39:0];
        fraction_bits = fraction[15:0];
        return {kind, channel, lock, 1'b1, 1'b0, count_bits, fraction_bits};
    endfunction

    // Inputs change after the falling edge and hold across the rising edge.
    // pps_in rises two words ahead, so that the synchronizer output is first
    // read as 1 on the third rising edge, which registers the flagged word.
    always @(negedge clk_adc) begin : adc_driver
        longint      word;
        logic [25:0] value;
        word  = adc_edge + 1 - word_zero_edge;
        value = adc_live ? word_value(word) : (word_noise ? word_value(-1) : 26'd0);
        if (adc_live && word == overrange_at) value[overrange_bit] = 1'b1;
        {adc_ovr_q, adc_ovr_i, adc_q, adc_i} = value;
        if (adc_live && value[25:24] != 2'b00) overrange_word = word;
        if (pps_in && adc_edge + 1 >= pps_low_edge) pps_in = 1'b0;
        if (pps_words.size() > 0 && adc_live) begin
            if (pps_words[0] < word + 2) begin
                fail($sformatf("1PPS flag for word %0d scheduled too late", pps_words[0]));
                void'(pps_words.pop_front());
            end else if (pps_words[0] == word + 2) begin
                pps_in       = 1'b1;
                pps_low_edge = word_edge(pps_words[0]);
                expect_pps.push_back(make_record(RECORD_PPS, 2'd0, 2'd0, count_base + pps_words[0] / 4,
                                                 (pps_words[0] % 4) * WORD_FRACTION));
                void'(pps_words.pop_front());
            end
        end
    end

    // 1PPS flag on a chosen word
    task automatic schedule_pps(input longint word);
        if (pps_words.size() > 0 && word < pps_words[pps_words.size() - 1] + 4)
            fail($sformatf("1PPS flags closer than four words (%0d)", word));
        pps_words.push_back(word);
    endtask

    // ========================================================================
    // SPI master, mode 0
    // ========================================================================

    // Normal frames run at 10 MHz from the bench's time base. Aligned frames
    // put every edge on a falling clk_core edge, six cycles a half period, so
    // that a frame can be placed on an exact core cycle.
    bit     spi_aligned       = 1'b0;
    bit     spi_owned         = 1'b0;
    longint spi_command_cycle = 0;
    longint spi_last_cycle    = 0;
    longint spi_start_cycle   = 0;

    task automatic spi_half();
        if (spi_aligned)
            repeat (6) @(negedge clk_core);
        else
            #50.0;
    endtask

    task automatic spi_frame(input logic [7:0] command, input logic [31:0] data,
                             output logic [31:0] read_data, input int bits = 40);
        logic [39:0] frame;
        while (spi_owned) @(spi_owned);
        spi_owned = 1'b1;
        frame     = {command, data};
        read_data = '0;
        if (spi_aligned) @(negedge clk_core);
        spi_start_cycle = core_cycle;
        spi_cs_n = 1'b0;
        for (int index = 39; index >= 40 - bits; index--) begin
            spi_mosi = frame[index];
            spi_half();
            spi_sclk = 1'b1;
            if (index < 32) read_data[index] = spi_miso;
            if (index == 32) spi_command_cycle = core_cycle;
            if (index == 0) spi_last_cycle = core_cycle;
            spi_half();
            spi_sclk = 1'b0;
        end
        spi_half();
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        if (spi_aligned)
            repeat (24) @(negedge clk_core);
        else
            #200.0;
        spi_owned = 1'b0;
    endtask

    // Command byte received 90 cycles and last data bit 474 cycles after the
    // falling clk_core edge that starts an aligned frame
    localparam int SPI_COMMAND_CYCLES = 90;
    localparam int SPI_LAST_CYCLES    = 474;

    task automatic spi_frame_at(input longint start_cycle, input logic [7:0] command,
                                input logic [31:0] data, output logic [31:0] read_data);
        @(negedge clk_core);
        if (core_cycle >= start_cycle)
            fail($sformatf("aligned SPI frame for cycle %0d asked at cycle %0d", start_cycle, core_cycle));
        while (core_cycle < start_cycle - 1) @(negedge clk_core);
        spi_frame(command, data, read_data);
    endtask

    logic [31:0] control_shadow = '0;
    logic [31:0] control_force  = '0;
    logic [31:0] irq_force      = '0;
    logic [9:0]  tx_seed        = '0;

    task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        if (address == REG_CONTROL) control_shadow = data;
        if (address == REG_TX_CODE) tx_seed = data[9:0];
        spi_frame({1'b0, address}, data, ignored);
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
        spi_frame({1'b1, address}, 32'h0, data);
    endtask

    task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        spi_read(address, data);
        check_value(what, data, expected);
    endtask

    task automatic set_control(input int bit_index, input bit value);
        logic [31:0] data;
        data            = control_shadow;
        data[bit_index] = value;
        spi_write(REG_CONTROL, data);
    endtask

    task automatic read_status(output logic [31:0] status);
        spi_read(REG_STATUS, status);
    endtask

    task automatic read_sample_count(output longint count);
        logic [31:0] low;
        logic [31:0] high;
        spi_read(REG_SAMPLE_COUNT_LO, low);
        spi_read(REG_SAMPLE_COUNT_HI, high);
        check_value("SAMPLE_COUNT_HI upper bits", {32'h0, high[31:8]}, 64'h0);
        count = longint'({high[7:0], low});
    endtask

    function automatic logic [6:0] channel_register(input int channel, input int offset);
        return 7'(REG_CHANNEL + 16 * channel + offset);
    endfunction

    // Writes from the vectors; the bench keeps its own CONTROL and IRQ_ENABLE
    // bits and moves channel starts by the stream's count offset.
    task automatic host_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] value;
        value = data;
        if (address == REG_CONTROL) value = value | control_force;
        if (address == REG_IRQ_ENABLE) value = value | irq_force;
        if (address >= REG_CHANNEL && address[3:0] == 4'(CH_START)) value = value + vector_offset[31:0];
        spi_write(address, value);
    endtask

    // ========================================================================
    // TAP master
    // ========================================================================

    typedef enum int {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
        case (state)
            TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
            default:          return TEST_LOGIC_RESET;
        endcase
    endfunction

    // The bench follows the TAP state and checks that tdo is driven exactly
    // in the shift states. trst_n is released through two tck edges of
    // synchronizer, during which the TAP stays in Test-Logic-Reset.
    tap_state_t tap_state         = TEST_LOGIC_RESET;
    int         tap_reset_edges   = 2;
    bit         tdo_checking      = 1'b0;
    longint     tap_capture_cycle = 0;
    longint     tap_idle_cycle    = 0;
    int         tdo_errors        = 0;

    always @(posedge tck or negedge trst_n) begin : tap_follower
        tap_state_t next;
        if (!trst_n) begin
            tap_state       = TEST_LOGIC_RESET;
            tap_reset_edges = 2;
        end else begin
            if (tdo_checking && tdo_errors < 10) begin
                if (tap_state == SHIFT_DR || tap_state == SHIFT_IR) begin
                    if (tdo !== 1'b0 && tdo !== 1'b1) begin
                        tdo_errors++;
                        fail($sformatf("tdo is %b in %s", tdo, tap_state.name()));
                    end
                end else if (tdo !== 1'bz) begin
                    tdo_errors++;
                    fail($sformatf("tdo is %b, not high impedance, in %s", tdo, tap_state.name()));
                end
            end
            if (tap_reset_edges > 0) begin
                tap_reset_edges--;
            end else begin
                next = tap_next(tap_state, tms);
                if (tap_state == CAPTURE_DR) tap_capture_cycle = core_cycle;
                if (next == RUN_TEST_IDLE && tap_state != RUN_TEST_IDLE) tap_idle_cycle = core_cycle;
                tap_state = next;
            end
        end
    end

    task automatic tap_cycle(input logic mode, input logic data_in, output logic data_out);
        @(negedge tck);
        tms = mode;
        tdi = data_in;
        @(posedge tck);
        data_out = tdo;
        #1.0;
    endtask

    task automatic tap_step(input logic mode);
        logic ignored;
        tap_cycle(mode, 1'b0, ignored);
    endtask

    task automatic tap_go_idle();
        if (tap_state != RUN_TEST_IDLE) begin
            repeat (5) tap_step(1'b1);
            tap_step(1'b0);
        end
    endtask

    // Scan from Run-Test/Idle
    task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                            output logic [63:0] data_out, input bit pause = 1'b0);
        logic shifted;
        data_out = '0;
        if (tap_state != RUN_TEST_IDLE)
            fail($sformatf("TAP scan started in %s", tap_state.name()));
        tap_step(1'b1);
        if (instruction) tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (int index = 0; index < length; index++) begin
            tap_cycle(index == length - 1, data_in[index], shifted);
            data_out[index] = shifted;
        end
        if (pause) begin
            tap_step(1'b0);
        end else begin
            tap_step(1'b1);
            tap_step(1'b0);
        end
    endtask

    // Pause to Run-Test/Idle
    task automatic tap_finish_pause();
        tap_step(1'b1);
        tap_step(1'b1);
        tap_step(1'b0);
    endtask

    task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
        logic [63:0] out;
        tap_scan(1'b1, 4, {60'h0, code}, out);
        captured = out[3:0];
    endtask

    task automatic tap_load(input logic [3:0] code);
        logic [3:0] captured;
        tap_instruction(code, captured);
        check_value("IR capture pattern", {62'h0, captured[1:0]}, 64'b01);
    endtask

    task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        tap_scan(1'b0, length, data_in, data_out);
    endtask

    task automatic tap_pin_reset(input real low_ns = 100.0);
        @(negedge tck);
        tms    = 1'b1;
        trst_n = 1'b0;
        #(low_ns);
        @(negedge tck);
        trst_n = 1'b1;
        repeat (2) tap_step(1'b1);
    endtask

    // ========================================================================
    // Transmit code
    // ========================================================================

    logic        tx_code [CODE_CHIPS];
    bit     tx_checking    = 1'b0;
    bit     tx_seen        = 1'b0;
    longint tx_epoch_edge  = 0;
    logic   mod_epoch_last = '0;
    logic [63:0] expect_tx [$];
    longint      expect_tx_word [$];
    int tx_epochs = 0;
    int tx_errors = 0;

    task automatic make_tx_code(input logic [9:0] seed);
        logic [10:1] g1;
        logic [10:1] g2;
        logic        feedback1;
        logic        feedback2;
        g1 = '1;
        g2 = seed;
        for (int chip = 0; chip < CODE_CHIPS; chip++) begin
            tx_code[chip] = g1[10] ^ g2[10];
            feedback1     = g1[3] ^ g1[10];
            feedback2     = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
            g1            = {g1[9:1], feedback1};
            g2            = {g2[9:1], feedback2};
        end
    endtask

    // mod_* change after the rising edge, so they are compared at the
    // falling edge.
    always @(negedge clk_adc) begin : transmit_monitor
        longint word;
        longint chip;
        if (tx_checking) begin
            if (mod_epoch === 1'b1 && mod_epoch_last === 1'b0) begin
                if (tx_seen && adc_edge - tx_epoch_edge != TX_PERIOD_EDGES)
                    fail($sformatf("transmit epochs %0d clk_adc edges apart", adc_edge - tx_epoch_edge));
                tx_seen       = 1'b1;
                tx_epoch_edge = adc_edge;
                tx_epochs++;
                word = adc_edge - word_zero_edge;
                if (adc_live && word >= 0) begin
                    expect_tx.push_back(make_record(RECORD_TRANSMIT, 2'd0, 2'd0, count_base + word / 4,
                                                    (word % 4) * WORD_FRACTION));
                    expect_tx_word.push_back(word);
                end
            end
            if (tx_seen && tx_errors < 10) begin
                chip = ((adc_edge - tx_epoch_edge) / 8) % CODE_CHIPS;
                if (mod_chip !== tx_code[chip] || mod_epoch !== (chip == 0) || mod_tx_en !== 1'b1) begin
                    tx_errors++;
                    fail($sformatf("transmit chip %0d: mod_chip %b mod_epoch %b mod_tx_en %b, expected %b %b 1",
                                   chip, mod_chip, mod_epoch, mod_tx_en, tx_code[chip], chip == 0));
                end
            end
        end
        mod_epoch_last = mod_epoch;
    end

    task automatic enable_transmit(input logic [9:0] seed);
        make_tx_code(seed);
        spi_write(REG_TX_CODE, {22'h0, seed});
        control_force[CONTROL_TX_ENABLE] = 1'b1;
        set_control(CONTROL_TX_ENABLE, 1'b1);
        tx_seen     = 1'b0;
        tx_checking = 1'b1;
    endtask

    // ========================================================================
    // Records
    // ========================================================================

    logic [63:0] expect_epoch [$];
    longint      epoch_open_from = NEVER;
    int          records_checked = 0;
    logic [63:0] last_transmit   = '0;
    int          epochs_checked  = 0;

    task automatic pop_record(output logic [63:0] record, input int low_bits = 40);
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] ignored;
        spi_frame({1'b1, REG_RECORD_LO}, 32'h0, low, low_bits);
        spi_read(REG_RECORD_HI, high);
        record = {high, low_bits == 40 ? low : 32'h0};
    endtask

    function automatic string record_text(input logic [63:0] record);
        return $sformatf("type %0d channel %0d lock %0d valid %0d count %0d fraction %0d",
                         record[63:62], record[61:60], record[59:58], record[57], record[55:16], record[15:0]);
    endfunction

    task automatic check_record(input logic [63:0] record);
        logic [63:0] expected;
        records_checked++;
        if (verbose) $display("%s: record %s", test_name, record_text(record));
        check(record[56] == 1'b0 && record[15] == 1'b0, {"record format: ", record_text(record)});
        case (record[63:62])
            RECORD_EPOCH: begin
                if (expect_epoch.size() > 0) begin
                    expected = expect_epoch.pop_front();
                    epochs_checked++;
                    if (record !== expected)
                        fail({"epoch record ", record_text(record), ", expected ", record_text(expected)});
                end else if (longint'(record[55:16]) < epoch_open_from) begin
                    fail({"unexpected epoch record ", record_text(record)});
                end
            end
            RECORD_PPS: begin
                if (expect_pps.size() == 0) begin
                    fail({"unexpected 1PPS record ", record_text(record)});
                end else begin
                    expected = expect_pps.pop_front();
                    if (record !== expected)
                        fail({"1PPS record ", record_text(record), ", expected ", record_text(expected)});
                    else
                        check_count++;
                end
            end
            RECORD_TRANSMIT: begin
                if (expect_tx.size() == 0) begin
                    fail({"unexpected transmit record ", record_text(record)});
                end else begin
                    expected = expect_tx.pop_front();
                    void'(expect_tx_word.pop_front());
                    if (record !== expected)
                        fail({"transmit record ", record_text(record), ", expected ", record_text(expected)});
                    else
                        check_count++;
                    if (last_transmit[57])
                        check(record[55:0] - last_transmit[55:0] == 56'(HALF_CHIPS) << 16,
                              {"transmit records not 2046 samples apart: ", record_text(last_transmit), ", then ",
                               record_text(record)});
                    last_transmit = record;
                end
            end
            default: fail({"record of unknown type ", record_text(record)});
        endcase
    endtask

    // Drain until empty
    task automatic drain_records();
        logic [63:0] record;
        forever begin
            pop_record(record);
            if (!record[57]) begin
                check_value("record read from an empty FIFO", record, 64'h0);
                break;
            end
            check_record(record);
        end
    endtask

    task automatic expect_vector_records();
        for (int index = 0; index < record_total; index++) begin
            logic [63:0] record;
            record = vector_records[index];
            record[55:16] = record[55:16] + vector_offset[39:0];
            expect_epoch.push_back(record);
        end
    endtask

    // Records still missing
    task automatic check_records_done(input longint recent_word);
        if (expect_epoch.size() > 0)
            fail($sformatf("%0d epoch records missing, first %s", expect_epoch.size(), record_text(expect_epoch[0])));
        if (expect_pps.size() > 0)
            fail($sformatf("%0d 1PPS records missing, first %s", expect_pps.size(), record_text(expect_pps[0])));
        while (expect_tx_word.size() > 0 && expect_tx_word[0] < recent_word) begin
            fail({"transmit record missing: ", record_text(expect_tx[0])});
            void'(expect_tx.pop_front());
            void'(expect_tx_word.pop_front());
        end
    endtask

    // A channel on a zero input has q = 0 and delta = 0, so b = 2^15 and the
    // record of the epoch at sample n reads count n and fraction 2^14.
    task automatic start_quiet_channel(input int channel, input longint start_count,
                                       input int start_chip, input logic [9:0] seed, input int epochs);
        longint epoch;
        spi_write(channel_register(channel, CH_CODE), {6'h0, 10'(start_chip), 6'h0, seed});
        spi_write(channel_register(channel, CH_START), start_count[31:0]);
        spi_write(channel_register(channel, CH_CARRIER), 32'h0);
        spi_write(channel_register(channel, CH_CODE_FREQ), 32'h0);
        spi_write(channel_register(channel, CH_GAINS), 32'h0);
        spi_write(channel_register(channel, CH_LOCK_THR), 32'h0);
        set_control(CONTROL_CHANNEL + channel, 1'b1);
        epoch = start_count + (HALF_CHIPS - 1 - 2 * start_chip);
        for (int index = 0; index < epochs; index++)
            expect_epoch.push_back(make_record(RECORD_EPOCH, 2'(channel), 2'd0, epoch + index * HALF_CHIPS, 16384));
    endtask

    // ========================================================================
    // Results
    // ========================================================================

    longint irq_rises [$];
    bit irq_watch    = 1'b0;
    bit zero_results = 1'b0;
    bit     result_seen [longint];
    int     results_read     = 0;
    int     results_wanted   = 0;
    bit     mbist_expected   = 1'b0;
    longint frame_cycles_max = -1;
    longint results_skipped_tag [$];

    always @(posedge irq) if (irq_watch) irq_rises.push_back(core_cycle);

    always @(stat[ACQ_BUSY]) if (verbose && reset_seen)
        $display("%s: acq_busy %b at cycle %0d, %0d samples", test_name, stat[ACQ_BUSY], core_cycle, bench_count());

    // Frames of the replayed span take the set of the frame they copy; the
    // first frame of each copy follows other words and has no set.
    function automatic int result_index(input longint tag);
        longint frame;
        longint copied;
        longint find;
        find = tag;
        if (replay_from >= 0 && tag * 4 >= replay_from) begin
            frame  = (tag * 4 - replay_from) / (4 * FRAME_SAMPLES);
            copied = frame % (replay_period / (4 * FRAME_SAMPLES));
            if (copied == 0) return -1;
            find = (replay_base / 4) + copied * FRAME_SAMPLES;
        end
        for (int set = 0; set < result_total; set++)
            if (longint'(vector_results[SET_LINES * set][39:0]) + vector_offset == find) return set;
        return -1;
    endfunction

    function automatic logic [31:0] expected_result(input int set, input int line);
        if (set < 0) return 32'h0;
        return vector_results[SET_LINES * set + line][31:0];
    endfunction

    // Set comparison
    task automatic compare_result(input longint tag, input logic [31:0] values [15], input string how);
        int    set;
        string names [3];
        names = '{"peak", "lag", "sum"};
        results_read++;
        if (result_seen.exists(tag)) fail($sformatf("result set of tag %0d read twice", tag));
        result_seen[tag] = 1'b1;
        foreach (results_skipped_tag[index])
            if (results_skipped_tag[index] == tag) fail($sformatf("frame %0d was to be skipped but published", tag));
        set = zero_results ? -1 : result_index(tag);
        if (set < 0 && !zero_results) begin
            fail($sformatf("published tag %0d has no expected result set", tag));
            return;
        end
        for (int line = 0; line < 15; line++) begin
            logic [31:0] expected;
            expected = expected_result(set, line + 1);
            check_count++;
            if (values[line] !== expected)
                fail($sformatf("result tag %0d%s bin %0d %s: got %0d, expected %0d",
                               tag, how, line / 3 - 2, names[line % 3], values[line], expected));
        end
    endtask

    // ========================================================================
    // Stream host
    // ========================================================================

    int     write_next        = 0;
    longint write_lead        = 200;
    longint status_cycle      = 0;
    longint count_read_last   = 0;
    longint overrange_cleared = -1;
    bit     overrun_allowed   = 1'b0;
    bit     status_watch      = 1'b1;
    int     straddle_set      = -1;
    longint host_until_cycle  = 0;

    function automatic longint write_sample(input int index);
        return longint'(vector_writes[index][71:40]) + vector_offset;
    endfunction

    task automatic service_writes();
        while (write_next < write_total && bench_count() >= write_sample(write_next) - write_lead) begin
            host_write(vector_writes[write_next][38:32], vector_writes[write_next][31:0]);
            if (bench_count() >= write_sample(write_next))
                fail($sformatf("write %0d (address 0x%0h) finished after sample %0d", write_next,
                               vector_writes[write_next][39:32], write_sample(write_next)));
            write_next++;
        end
    endtask

    function automatic bit write_imminent();
        return write_next < write_total && write_sample(write_next) - write_lead - bench_count() < 24;
    endfunction

    // Result set after an irq
    task automatic service_result();
        longint      rise;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] values [15];
        longint      tag;
        bit          straddled;
        rise = irq_rises.pop_front();
        spi_write(REG_STATUS, 32'h1 << RESULT_NEW);
        service_writes();
        spi_read(REG_RESULT_TAG_LO, low);
        straddled = (results_read == straddle_set);
        if (straddled) begin
            // Straddle the next publish
            wait (irq_rises.size() > 0);
            wait_cycles(50);
        end
        spi_read(REG_RESULT_TAG_HI, high);
        check_value("RESULT_TAG_HI flags", {32'h0, high[31:8]}, 64'h1);
        tag = longint'({high[7:0], low});
        if (!zero_results && result_index(tag) >= 0)
            check_value($sformatf("RESULT_TAG_HI of tag %0d", tag), high, expected_result(result_index(tag), 16));
        for (int line = 0; line < 15; line++) begin
            service_writes();
            spi_read(7'(REG_RESULT_PEAK + line), values[line]);
        end
        if (verbose) $display("%s: result set of tag %0d, irq at cycle %0d", test_name, tag, rise);
        compare_result(tag, values, straddled ? " (read across a publish)" : "");
        if (frame_end_cycle.exists(tag)) begin
            if (rise - frame_end_cycle[tag] > frame_cycles_max) frame_cycles_max = rise - frame_end_cycle[tag];
            if (rise < frame_end_cycle[tag]) fail($sformatf("irq for tag %0d rose before the frame ended", tag));
        end else begin
            fail($sformatf("published tag %0d is not a frame of this stream", tag));
        end
    endtask

    // Periodic STATUS check
    task automatic service_status();
        logic [31:0] status;
        logic [7:0]  pins;
        longint      count;
        longint      count_before;
        pins = stat;
        read_status(status);
        status_cycle = core_cycle;
        check(mbist_expected || status[ACQ_READY] == 1'b1, "STATUS acq_ready is 0 in a running stream");
        check(status[FIFO_OVERFLOW] == 1'b0, "STATUS fifo_overflow set");
        check(status[RECORD_OVERFLOW] == 1'b0, "STATUS record_overflow set");
        check(overrun_allowed || status[FRAME_OVERRUN] == 1'b0, "STATUS frame_overrun set");
        check(mbist_expected || status[MBIST_BUSY] == 1'b0, "STATUS mbist_busy set");
        check(pins[STAT_FIFO_OVERFLOW] === status[FIFO_OVERFLOW] && pins[STAT_RECORD_OVERFLOW] === status[RECORD_OVERFLOW]
              && (overrun_allowed || pins[STAT_FRAME_OVERRUN] === status[FRAME_OVERRUN])
              && (mbist_expected || pins[ACQ_READY] === status[ACQ_READY]),
              $sformatf("stat pins 0x%0h disagree with STATUS 0x%0h", pins, status));
        if (status[ADC_OVERRANGE]) begin
            check(overrange_word > overrange_cleared, "STATUS adc_overrange set with no overrange word");
            overrange_cleared = words_registered();
            spi_write(REG_STATUS, 32'h1 << ADC_OVERRANGE);
        end else begin
            check(overrange_word <= overrange_cleared || overrange_word > words_registered() - 200,
                  $sformatf("STATUS adc_overrange not set after overrange word %0d", overrange_word));
        end
        count_before = bench_count();
        read_sample_count(count);
        check(count >= count_read_last && count <= bench_count() && count + 8 >= count_before,
              $sformatf("SAMPLE_COUNT %0d with %0d samples sent (previous read %0d)", count, bench_count(), count_read_last));
        count_read_last = count;
    endtask

    // Stream service loop
    task automatic stream_host(input longint end_sample);
        forever begin
            if (write_next < write_total && bench_count() >= write_sample(write_next) - write_lead) begin
                service_writes();
                continue;
            end
            if (write_imminent()) begin
                wait_cycles(24);
                continue;
            end
            if (irq_rises.size() > 0) begin
                service_result();
                continue;
            end
            if (stat[RECORD_VALID] === 1'b1) begin
                logic [63:0] record;
                pop_record(record);
                if (record[57]) check_record(record);
                continue;
            end
            if (status_watch && core_cycle - status_cycle > 30000) begin
                service_status();
                continue;
            end
            if (bench_count() >= end_sample && results_read >= results_wanted && write_next >= write_total
                && core_cycle >= host_until_cycle)
                break;
            wait_cycles(24);
        end
    endtask

    // ========================================================================
    // Start
    // ========================================================================


    // Chip reset from the pins
    task automatic power_on(input bit hold_adc_clock, input real low_ns = 500.0);
        rst_n    = 1'b0;
        trst_n   = 1'b0;
        tms      = 1'b1;
        adc_live = 1'b0;
        if (hold_adc_clock) hold_adc();
        #(low_ns);
        @(negedge tck);
        trst_n = 1'b1;
        if (!hold_adc_clock) @(negedge clk_adc);
        #1.0;
        rst_n          = 1'b1;
        word_zero_edge = adc_edge + 3;
        count_base     = 0;
        adc_live       = 1'b1;
        control_shadow = 32'h0;
        status_cycle   = core_cycle;
        reset_seen     = 1'b1;
        tdo_checking   = 1'b1;
        repeat (2) tap_step(1'b1);
        tap_step(1'b0);
    endtask

    task automatic wait_ready();
        logic [31:0] status;
        for (int attempt = 0; attempt < 40; attempt++) begin
            read_status(status);
            if (status[ACQ_READY]) return;
        end
        fail("STATUS acq_ready never set");
    endtask

    task automatic check_chip_id();
        expect_register(REG_CHIP_ID, CHIP_ID_VALUE, "CHIP_ID");
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    // Case setup
    task automatic prepare_case(input string name, output bit found);
        load_case(name, found);
        expect_epoch.delete();
        expect_pps.delete();
        expect_tx.delete();
        expect_tx_word.delete();
        result_seen.delete();
        results_skipped_tag.delete();
        irq_rises.delete();
        frame_end_cycle.delete();
        results_read    = 0;
        last_transmit   = '0;
        write_next      = 0;
        epochs_checked  = 0;
        epoch_open_from = NEVER;
        results_wanted  = 0;
        if (!found) begin
            fail({"vectors of case ", name, " missing"});
            return;
        end
        expect_vector_records();
        results_wanted = result_total;
        stop_word      = word_total - 1;
    endtask

    task automatic host_setup();
        check_chip_id();
        irq_force = 32'h1 << RESULT_NEW;
        spi_write(REG_IRQ_ENABLE, irq_force);
        irq_watch = 1'b1;
    endtask

    task automatic play_stream(input longint end_sample);
        logic [31:0] value;
        stream_host(end_sample);
        wait_cycles(3000);
        drain_records();
        service_status();
        spi_read(channel_register(0, CH_STATUS), value);
        check_value("stat[7] against CH_STATUS(0) code lock", stat[7], value[1]);
        check_records_done(words_registered() - 400);
        check(results_read == results_wanted,
              $sformatf("%0d result sets read, %0d expected", results_read, results_wanted));
        $display("%s: %0d result sets, %0d epoch records compared, %0d transmit epochs",
                 test_name, results_read, epochs_checked, tx_epochs);
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    task automatic run_workload();
        bit found;
        prepare_case("workload", found);
        if (!found) return;
        power_on(1'b1);
        host_setup();
        enable_transmit(10'h2C5);
        release_adc();
        play_stream(word_total / 4);
        check(tx_epochs >= 9, $sformatf("%0d transmit epochs seen", tx_epochs));
        $display("FIGURE frame_cycles %0d", frame_cycles_max);
    endtask

    // ========================================================================
    // Run: acq_bins
    // ========================================================================

    task automatic run_acq_bins();
        bit          found;
        logic [31:0] value;
        prepare_case("acq_bins", found);
        if (!found) return;
        power_on(1'b1);
        spi_read(REG_RESULT_TAG_LO, value);
        expect_register(REG_RESULT_TAG_HI, 32'h0, "RESULT_TAG_HI before any set");
        host_setup();
        straddle_set = 2;
        release_adc();
        play_stream(word_total / 4);
    endtask

    // ========================================================================
    // Run: fraction
    // ========================================================================

    // CH_* writes while running
    task automatic rewrite_running_channels();
        bit     written [4] = '{default: 1'b0};
        longint last_start;
        logic [6:0] address;
        last_start = 0;
        for (int index = 0; index < write_total; index++) begin
            address = vector_writes[index][38:32];
            if (address >= REG_CHANNEL && address < REG_CHANNEL + 64) begin
                written[(address - REG_CHANNEL) / 16] = 1'b1;
                if (address[3:0] == 4'(CH_START) && longint'(vector_writes[index][31:0]) > last_start)
                    last_start = longint'(vector_writes[index][31:0]);
            end
        end
        wait_sample(last_start + 200);
        foreach (written[channel]) begin
            if (!written[channel]) continue;
            spi_write(channel_register(channel, CH_CODE), 32'h0155_0155);
            spi_write(channel_register(channel, CH_CARRIER), 32'h1234_5678);
            spi_write(channel_register(channel, CH_CODE_FREQ), 32'h0040_0000);
            spi_write(channel_register(channel, CH_GAINS), 32'h0000_0FFF);
            spi_write(channel_register(channel, CH_LOCK_THR), 32'hFFFF_FFFF);
        end
        $display("%s: channel registers rewritten at sample %0d", test_name, bench_count());
    endtask

    task automatic run_fraction();
        bit found;
        prepare_case("fraction", found);
        if (!found) return;
        power_on(1'b1);
        host_setup();
        fork
            rewrite_running_channels();
        join_none
        release_adc();
        play_stream(word_total / 4);
        check(epochs_checked == record_total,
              $sformatf("%0d of %0d epoch records compared", epochs_checked, record_total));
    endtask

    // ========================================================================
    // Run: pps
    // ========================================================================

    localparam longint PPS_PHASE = 300;

    longint pps_out_rise_word = -1;
    int     pps_out_falls     = 0;
    bit     pps_out_watch     = 1'b0;

    always @(posedge pps_out) if (pps_out_watch && pps_out_rise_word < 0) pps_out_rise_word = words_registered();
    always @(negedge pps_out) if (pps_out_watch) pps_out_falls++;

    task automatic run_pps();
        bit     found;
        longint phase_word;
        prepare_case("pps", found);
        if (!found) return;
        power_on(1'b1);
        host_setup();
        check(pps_out === 1'b0, "pps_out is not low after reset");
        spi_write(REG_PPS_OUT_PHASE, 32'(PPS_PHASE));
        expect_register(REG_PPS_OUT_PHASE, 32'(PPS_PHASE), "PPS_OUT_PHASE");
        enable_transmit(10'h0B3);
        schedule_pps(2000);
        schedule_pps(5001);
        schedule_pps(9002);
        schedule_pps(13003);
        pps_out_watch = 1'b1;
        stop_word     = 7999;
        fork
            pause_stream(7999, 1'b1);
        join_none
        release_adc();
        play_stream(word_total / 4);

        // pps_out window
        phase_word = 4 * PPS_PHASE + 3;
        check(pps_out_rise_word > phase_word && pps_out_rise_word <= phase_word + 8,
              $sformatf("pps_out rose with %0d words registered, sample %0d completes with word %0d",
                        pps_out_rise_word, PPS_PHASE, phase_word));
        check(pps_out === 1'b1 && pps_out_falls == 0, "pps_out fell within its 500,000-sample window");
    endtask

    // ========================================================================
    // Run: rate
    // ========================================================================

    // SAMPLE_COUNT read with the clock stopped after word 7999 and after the
    // last word; words still in the input pipeline are the same at both.
    // CAPTURE_NCO written in a pause applies from the next word, the first
    // word whose phase holds the new step, so that word is mixed a quarter
    // turn on.
    longint count_paused = -1;

    task automatic pause_stream(input longint last_word, input bit write_nco);
        wait (adc_stopped && adc_live && words_registered() == last_word + 1);
        wait_cycles(200);
        read_sample_count(count_paused);
        if (write_nco) begin
            spi_write(REG_CAPTURE_NCO, QUARTER_TURN);
            rotate_from = last_word;

            // The next word stands on the pins since the last falling edge,
            // before the rotation began, so it is driven again turned
            {adc_ovr_q, adc_ovr_i, adc_q, adc_i} = word_value(last_word + 1);
        end
        stop_word = word_total - 1;
        release_adc();
    endtask

    task automatic run_rate();
        bit     found;
        longint count;
        prepare_case("rate", found);
        if (!found) return;
        power_on(1'b1);
        host_setup();
        enable_transmit(10'h3A1);
        schedule_pps(3001);
        schedule_pps(11003);
        stop_word = 7999;
        fork
            pause_stream(7999, 1'b0);
        join_none
        release_adc();
        play_stream(word_total / 4);
        read_sample_count(count);
        check(count_paused >= 0 && count - count_paused == (word_total - 8000) / 4,
              $sformatf("SAMPLE_COUNT %0d after %0d more words, %0d at the pause", count, word_total - 8000,
                        count_paused));
        check(tx_epochs >= 2, $sformatf("%0d transmit epochs seen", tx_epochs));
    endtask

    // ========================================================================
    // Run: overrun
    // ========================================================================

    // Frames skipped while busy
    task automatic watch_frame_skips(input int frames);
        logic busy_end;
        logic busy_after;
        longint tag;
        for (int frame = 0; frame < frames; frame++) begin
            tag = count_base + frame * FRAME_SAMPLES;
            wait_word(4 * (frame * FRAME_SAMPLES + FRAME_SAMPLES - 1) + 3);
            busy_end = stat[ACQ_BUSY];
            wait_cycles(150);
            busy_after = stat[ACQ_BUSY];
            if (busy_end === 1'b1 && busy_after === 1'b1) begin
                results_skipped_tag.push_back(tag);
                if (result_index(tag) >= 0) results_wanted--;
                $display("%s: frame %0d ends while acquisition is busy", test_name, tag);
            end else if (busy_end === 1'b1) begin
                fail($sformatf("acquisition finished within 150 cycles of the end of frame %0d", tag));
            end
        end
    endtask

    task automatic run_overrun();
        bit          found;
        logic [31:0] status;
        prepare_case("overrun", found);
        if (!found) return;
        overrun_allowed = 1'b1;
        power_on(1'b1);
        host_setup();
        spi_write(REG_CAPTURE_NCO, QUARTER_TURN);
        rotate_from = 0;
        fork
            watch_frame_skips(4);
        join_none
        release_adc();
        play_stream(word_total / 4);
        check(results_skipped_tag.size() > 0, "no frame ended while acquisition was busy");
        read_status(status);
        check(status[FRAME_OVERRUN] == 1'b1 && stat[STAT_FRAME_OVERRUN] === 1'b1, "frame_overrun not set");
        check(status[FIFO_OVERFLOW] == 1'b0, "fifo_overflow set");
        spi_write(REG_STATUS, 32'h1 << FRAME_OVERRUN);
        read_status(status);
        check(status[FRAME_OVERRUN] == 1'b0, "frame_overrun not cleared by a write of 1");
    endtask

    // ========================================================================
    // Run: records
    // ========================================================================

    // Latencies measured on the stat pins, which carry the record FIFO's
    // valid and overflow flags. A record pushes push_latency cycles after the
    // clk_adc edge of its sample's last word, and a RECORD_LO read pops
    // pop_latency cycles after the command byte.
    longint push_latency     = 0;
    longint pop_latency      = 0;
    longint overflow_latency = 0;
    longint write_latency    = 0;
    longint pin_cycle        = 0;

    int     watch_index = -1;
    logic   watch_level = '0;
    longint watch_start = 0;

    always begin : pin_watcher
        wait (watch_index >= 0);
        @(posedge clk_core);
        #1.0;
        if (watch_index >= 0 && stat[watch_index] === watch_level) begin
            pin_cycle   = core_cycle;
            watch_index = -1;
        end
    end

    task automatic watch_pin(input int index, input logic level);
        pin_cycle   = -1;
        watch_level = level;
        watch_start = core_cycle;
        watch_index = index;
    endtask

    task automatic wait_watch(input string what);
        while (watch_index >= 0 && core_cycle - watch_start < 20000) @(posedge clk_core);
        watch_index = -1;
        if (pin_cycle < 0) fail({"stat pin did not change: ", what});
    endtask

    task automatic wait_pin_level(input int index, input logic level, input string what);
        for (int cycle = 0; cycle < 40000; cycle++) begin
            if (stat[index] === level) return;
            @(posedge clk_core);
        end
        fail({"stat pin never changed: ", what});
    endtask

    function automatic longint sample_ahead(input longint ahead);
        longint word;
        word = words_registered() + ahead;
        return word + (4 - word % 4) % 4;
    endfunction

    function automatic logic [63:0] pps_record(input longint word);
        return make_record(RECORD_PPS, 2'd0, 2'd0, count_base + word / 4, (word % 4) * WORD_FRACTION);
    endfunction

    function automatic longint sample_end_cycle(input longint word);
        return edge_cycle(word_edge(word - word % 4 + 3));
    endfunction

    // Read timed against a push
    task automatic timed_read(input logic [6:0] address, input longint push_word, input longint delta,
                              output logic [31:0] data);
        longint command;
        command = sample_end_cycle(push_word) + push_latency + delta - pop_latency;
        spi_frame_at(command - SPI_COMMAND_CYCLES, {1'b1, address}, 32'h0, data);
    endtask

    // Clear timed against an overflow
    task automatic timed_clear(input longint event_word, input longint delta);
        logic [31:0] ignored;
        longint      last_bit;
        last_bit = sample_end_cycle(event_word) + overflow_latency + delta - write_latency;
        spi_frame_at(last_bit - SPI_LAST_CYCLES, {1'b0, REG_STATUS}, 32'h1 << RECORD_OVERFLOW, ignored);
    endtask

    task automatic push_now(input longint ahead, output logic [63:0] record);
        longint word;
        word = sample_ahead(ahead);
        schedule_pps(word);
        record = pps_record(word);
        wait_word(word + 4);
        wait_pin_level(RECORD_VALID, 1'b1, "record valid after a 1PPS record");
        wait_cycles(60);
    endtask

    task automatic expect_record(input string what, input logic [63:0] expected);
        logic [63:0] record;
        pop_record(record);
        check_value(what, record, expected);
    endtask

    task automatic expect_overflow(input bit expected, input string what);
        logic [31:0] status;
        read_status(status);
        check_value({"record_overflow ", what}, status[RECORD_OVERFLOW], expected);
        check_value({"stat record overflow ", what}, stat[STAT_RECORD_OVERFLOW], expected);
    endtask

    task automatic records_fifo_tests();
        logic [63:0] record;
        logic [63:0] first;
        logic [63:0] second;
        logic [63:0] held;
        logic [63:0] pushed;
        logic [63:0] fifo_model [$];
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] status;
        longint      word;
        longint      deltas [3];
        deltas = '{-1, 0, 1};

        // Empty FIFO
        pop_record(record);
        check_value("RECORD_LO and RECORD_HI of an empty FIFO", record, 64'h0);
        expect_register(REG_RECORD_HI, 32'h0, "RECORD_HI read again");

        // Push and pop latencies
        word = sample_ahead(40);
        schedule_pps(word);
        watch_pin(RECORD_VALID, 1'b1);
        wait_watch("push of a 1PPS record");
        push_latency = pin_cycle - sample_end_cycle(word);
        held = pps_record(word);
        watch_pin(RECORD_VALID, 1'b0);
        spi_read(REG_RECORD_LO, low);
        wait_watch("pop of the only record");
        pop_latency = pin_cycle - spi_command_cycle;
        check_value("RECORD_LO", low, held[31:0]);
        expect_register(REG_RECORD_HI, held[63:32], "RECORD_HI after RECORD_LO");
        expect_register(REG_RECORD_HI, held[63:32], "RECORD_HI read twice");
        $display("%s: push %0d cycles after the last word's edge, pop %0d cycles after the command byte",
                 test_name, push_latency, pop_latency);

        // Record pushed between RECORD_LO and RECORD_HI
        push_now(40, held);
        spi_read(REG_RECORD_LO, low);
        check_value("RECORD_LO", low, held[31:0]);
        push_now(40, pushed);
        expect_register(REG_RECORD_HI, held[63:32], "RECORD_HI after a push that followed RECORD_LO");
        expect_record("record pushed between RECORD_LO and RECORD_HI", pushed);

        // Push at a pop, one record held
        foreach (deltas[index]) begin
            push_now(40, held);
            word = sample_ahead(48);
            schedule_pps(word);
            pushed = pps_record(word);
            timed_read(REG_RECORD_LO, word, deltas[index], low);
            spi_read(REG_RECORD_HI, high);
            check_value($sformatf("RECORD_LO pop %0d cycles from a push", deltas[index]), {high, low}, held);
            wait_cycles(200);
            expect_record($sformatf("record pushed %0d cycles from a pop", -deltas[index]), pushed);
            expect_record("FIFO empty after", 64'h0);
        end

        // Push at a pop, FIFO empty
        foreach (deltas[index]) begin
            word = sample_ahead(48);
            schedule_pps(word);
            pushed = pps_record(word);
            timed_read(REG_RECORD_LO, word, deltas[index], low);
            spi_read(REG_RECORD_HI, high);
            first = {high, low};
            wait_cycles(200);
            pop_record(second);
            expect_record("FIFO empty after", 64'h0);
            if (deltas[index] > 0) begin
                check_value("pop one cycle after a push into an empty FIFO", first, pushed);
                check_value("FIFO after that pop", second, 64'h0);
            end else if (deltas[index] < 0) begin
                check_value("pop one cycle before a push into an empty FIFO", first, 64'h0);
                check_value("record pushed after that pop", second, pushed);
            end else begin
                check((first === pushed && second === 64'h0) || (first === 64'h0 && second === pushed),
                      {"push in the cycle of a pop of an empty FIFO: read ", record_text(first), ", then ",
                       record_text(second)});
            end
        end

        // Push at a RECORD_HI read
        foreach (deltas[index]) begin
            push_now(40, held);
            spi_read(REG_RECORD_LO, low);
            check_value("RECORD_LO", low, held[31:0]);
            word = sample_ahead(48);
            schedule_pps(word);
            pushed = pps_record(word);
            timed_read(REG_RECORD_HI, word, deltas[index], high);
            check_value($sformatf("RECORD_HI read %0d cycles from a push", deltas[index]), high, held[63:32]);
            wait_cycles(200);
            expect_record("record pushed at a RECORD_HI read", pushed);
        end

        // Frame cut after the command byte
        push_now(40, held);
        push_now(8, pushed);
        spi_frame({1'b1, REG_RECORD_LO}, 32'h0, low, 8);
        expect_register(REG_RECORD_HI, held[63:32], "RECORD_HI after a RECORD_LO frame cut after the address");
        expect_record("record after the cut frame", pushed);
        expect_record("FIFO empty after", 64'h0);

        // Overflow
        word = sample_ahead(40);
        for (int index = 0; index < 16; index++) begin
            schedule_pps(word + 4 * index);
            fifo_model.push_back(pps_record(word + 4 * index));
        end
        wait_word(word + 64 + 8);
        wait_cycles(100);
        read_status(status);
        check(status[RECORD_VALID] && !status[RECORD_OVERFLOW], "full FIFO: record_valid 1, record_overflow 0");
        word = sample_ahead(40);
        schedule_pps(word);
        watch_pin(STAT_RECORD_OVERFLOW, 1'b1);
        wait_watch("record overflow");
        overflow_latency = pin_cycle - sample_end_cycle(word);
        expect_overflow(1'b1, "after a push into a full FIFO");
        expect_overflow(1'b1, "read again (sticky)");
        watch_pin(STAT_RECORD_OVERFLOW, 1'b0);
        spi_write(REG_STATUS, 32'h1 << RECORD_OVERFLOW);
        wait_watch("record_overflow cleared");
        write_latency = pin_cycle - spi_last_cycle;
        expect_overflow(1'b0, "after a write of 1");
        $display("%s: overflow %0d cycles after the last word's edge, write %0d cycles after the last bit",
                 test_name, overflow_latency, write_latency);

        // Push at a pop, FIFO full
        foreach (deltas[index]) begin
            word = sample_ahead(48);
            schedule_pps(word);
            pushed = pps_record(word);
            timed_read(REG_RECORD_LO, word, deltas[index], low);
            spi_read(REG_RECORD_HI, high);
            check_value($sformatf("full FIFO pop %0d cycles from a push", deltas[index]), {high, low},
                        fifo_model.pop_front());
            wait_cycles(200);
            if (deltas[index] <= 0) begin
                fifo_model.push_back(pushed);
                expect_overflow(1'b0, $sformatf("with a pop %0d cycles from the push into the full FIFO", deltas[index]));
            end else begin
                expect_overflow(1'b1, "with a pop one cycle after the push into the full FIFO");
            end
        end

        // Write of 1 at an overflow
        push_now(20, pushed);
        fifo_model.push_back(pushed);
        word = sample_ahead(110);
        schedule_pps(word);
        timed_clear(word, 0);
        wait_cycles(200);
        expect_overflow(1'b1, "cleared in the cycle of an overflow");
        spi_write(REG_STATUS, 32'h1 << RECORD_OVERFLOW);
        expect_overflow(1'b0, "after a write of 1");
        word = sample_ahead(110);
        schedule_pps(word);
        timed_clear(word, 1);
        wait_cycles(200);
        expect_overflow(1'b0, "cleared one cycle after an overflow");
        push_now(20, pushed);
        wait_pin_level(STAT_RECORD_OVERFLOW, 1'b1, "record overflow");
        word = sample_ahead(110);
        schedule_pps(word);
        timed_clear(word, -1);
        wait_cycles(200);
        expect_overflow(1'b1, "cleared one cycle before an overflow");

        // Sixteen accepted records
        while (fifo_model.size() > 0) expect_record("record of the full FIFO", fifo_model.pop_front());
        expect_record("FIFO empty after draining", 64'h0);
        spi_write(REG_STATUS, 32'h1 << RECORD_OVERFLOW);
        expect_overflow(1'b0, "at the end");
        expect_pps.delete();
    endtask

    // 1PPS and transmit in one sample
    task automatic records_order_transmit();
        logic [63:0] records [$];
        logic [63:0] record;
        logic [31:0] ignored;
        longint      start;
        longint      commit_word;
        longint      word;
        int          found_at;
        make_tx_code(10'h1F3);
        spi_write(REG_TX_CODE, 32'h1F3);
        start       = core_cycle + 300;
        commit_word = words_registered() + (start + SPI_LAST_CYCLES + write_latency - core_cycle) / 6;
        word        = commit_word - 16;
        word        = word + (4 - word % 4) % 4;
        for (int index = 0; index < 14; index++) schedule_pps(word + 4 * index);
        tx_seen     = 1'b0;
        tx_checking = 1'b1;
        control_force[CONTROL_TX_ENABLE] = 1'b1;
        spi_frame_at(start, {1'b0, REG_CONTROL}, control_shadow | (32'h1 << CONTROL_TX_ENABLE), ignored);
        control_shadow[CONTROL_TX_ENABLE] = 1'b1;
        wait_word(word + 60);
        wait_cycles(300);
        forever begin
            pop_record(record);
            if (!record[57]) break;
            records.push_back(record);
        end
        found_at = -1;
        foreach (records[index]) if (records[index][63:62] == RECORD_TRANSMIT) found_at = index;
        if (found_at < 0 || expect_tx.size() == 0) begin
            fail("no transmit record within the 1PPS train");
        end else begin
            check_value("transmit record", records[found_at], expect_tx[0]);
            if (found_at == 0 || records[found_at - 1][63:62] != RECORD_PPS
                || records[found_at - 1][55:16] != records[found_at][55:16])
                fail({"transmit record not preceded by the 1PPS record of its sample: ", record_text(records[found_at])});
        end
        foreach (records[index]) begin
            if (records[index][63:62] == RECORD_PPS) begin
                if (expect_pps.size() == 0) fail({"unexpected 1PPS record ", record_text(records[index])});
                else check_value("1PPS record of the train", records[index], expect_pps.pop_front());
            end
        end
        check(expect_pps.size() == 0, "1PPS records of the train missing");
        tx_checking = 1'b0;
        control_force[CONTROL_TX_ENABLE] = 1'b0;
        set_control(CONTROL_TX_ENABLE, 1'b0);
        expect_tx.delete();
        expect_tx_word.delete();
    endtask

    // Channel count
    task automatic count_channels(output int channels);
        logic [31:0] value;
        channels = 0;
        for (int channel = 0; channel < 4; channel++) begin
            spi_write(channel_register(channel, CH_START), 32'h5A5A_0000 + channel);
            spi_read(channel_register(channel, CH_START), value);
            if (value == 32'h5A5A_0000 + channel) begin
                check(channel == channels, $sformatf("channel %0d present after an absent one", channel));
                channels = channel + 1;
            end else begin
                check_value($sformatf("CH_START of absent channel %0d", channel), value, 32'h0);
            end
        end
        check(channels >= 2 && channels <= 4, $sformatf("%0d channels", channels));
    endtask

    // Epochs in one sample
    task automatic records_order_channels(input int channels);
        longint start;
        logic [31:0] control;
        for (int channel = 0; channel < channels; channel++) begin
            spi_write(channel_register(channel, CH_CODE), {6'h0, 10'd1022, 6'h0, 10'h2A7});
            spi_write(channel_register(channel, CH_CARRIER), 32'h0);
            spi_write(channel_register(channel, CH_CODE_FREQ), 32'h0);
            spi_write(channel_register(channel, CH_GAINS), 32'h0);
            spi_write(channel_register(channel, CH_LOCK_THR), 32'h0);
        end
        start = bench_count() + 400;
        for (int channel = 0; channel < channels; channel++)
            spi_write(channel_register(channel, CH_START), start[31:0]);
        control = control_shadow;
        for (int channel = 0; channel < channels; channel++) begin
            control[CONTROL_CHANNEL + channel] = 1'b1;
            expect_epoch.push_back(make_record(RECORD_EPOCH, 2'(channel), 2'd0, start + 1, 16384));
        end
        spi_write(REG_CONTROL, control);
        check(bench_count() < start, "channel start passed before the enable");
        if (verbose) $display("%s: channels start at %0d, count %0d", test_name, start, bench_count());
        wait_sample(start + 4);
        wait_cycles(400);
        drain_records();
        check(expect_epoch.size() == 0, "epoch records of the channels missing");
        spi_write(REG_CONTROL, control_shadow & ~32'hF0);
    endtask

    // Channel start with a short lead
    task automatic records_channel_lead();
        longint      start;
        longint      lead;
        logic [31:0] value;
        start = bench_count() + 150;
        spi_write(channel_register(0, CH_START), start[31:0]);
        spi_write(REG_CONTROL, control_shadow | (32'h1 << CONTROL_CHANNEL));
        lead = start - bench_count();
        $display("%s: channel 0 enabled %0d samples before its start", test_name, lead);
        check(lead >= 100, $sformatf("channel 0 enabled only %0d samples before its start", lead));
        expect_epoch.push_back(make_record(RECORD_EPOCH, 2'd0, 2'd0, start + 1, 16384));
        wait_sample(start + 4);
        wait_cycles(400);
        spi_read(channel_register(0, CH_STATUS), value);
        check(value[0] == 1'b1, $sformatf("channel 0 enabled %0d samples ahead of its start is not running", lead));
        drain_records();
        check(expect_epoch.size() == 0, "epoch record of the channel started with a short lead missing");
        expect_epoch.delete();
        spi_write(REG_CONTROL, control_shadow & ~32'hF0);
    endtask

    // Enable written after CH_START has passed. The next match of count[31:0]
    // lies 2^32 samples on, so the channel must stay idle and record nothing.
    task automatic records_channel_late();
        longint      start;
        longint      late;
        logic [31:0] value;
        start = bench_count();
        spi_write(channel_register(0, CH_START), start[31:0]);
        spi_write(REG_CONTROL, control_shadow | (32'h1 << CONTROL_CHANNEL));
        late = bench_count() - start;
        $display("%s: channel 0 enabled %0d samples after its start", test_name, late);
        wait_sample(start + late + 200);
        spi_read(channel_register(0, CH_STATUS), value);
        check(value[0] == 1'b0, $sformatf("channel 0 enabled %0d samples after its start is running", late));
        drain_records();
        spi_write(REG_CONTROL, control_shadow & ~32'hF0);
    endtask

    task automatic run_records();
        bit found;
        int channels;
        adc_ratio   = 6;
        spi_aligned = 1'b1;
        power_on(1'b0);
        check_chip_id();
        records_fifo_tests();
        records_order_transmit();
        count_channels(channels);
        records_order_channels(channels);
        records_channel_lead();
        records_channel_late();

        // Vectors after a chip reset
        spi_aligned = 1'b0;
        prepare_case("records", found);
        if (!found) return;
        power_on(1'b1);
        host_setup();
        release_adc();
        play_stream(word_total / 4);
    endtask

    // ========================================================================
    // Run: adc_reset
    // ========================================================================

    longint count_checked = 0;
    int     reset_trials  = 0;
    longint burst_at      = -1;
    int     burst_words   = 0;

    // Word burst
    always begin : adc_burst
        wait (burst_at >= 0);
        while (core_cycle < burst_at) @(negedge clk_core);
        adc_ratio = 2;
        repeat (burst_words) @(posedge clk_adc);
        adc_ratio = 6;
        burst_at = -1;
    end

    // Reset asserted at a chosen phase of the word transfer after a burst of
    // `fill` words, held for about eight clk_adc edges (or with the clock
    // stopped), and released with the clock stopped so that word 0 is known.
    // A 1PPS flag on an early word of the restarted stream must come back
    // with the held count, which a stale word would shift.
    task automatic adc_reset_trial(input int fill, input int offset, input bit running);
        logic [31:0] ignored;
        longint      start;
        longint      last_edge;
        longint      words_before;
        longint      held;
        longint      after;
        longint      word;
        logic [31:0] status;
        reset_trials++;
        if (!running) hold_adc();
        if (running) @(posedge clk_adc);
        start = core_cycle + 24 + offset;
        if (running && fill > 0) begin
            burst_words = fill;
            burst_at    = start + SPI_LAST_CYCLES - 2 * fill - 4;
        end
        spi_frame_at(start, {1'b0, REG_CONTROL}, control_shadow | (32'h1 << CONTROL_ADC_RESET), ignored);
        control_shadow[CONTROL_ADC_RESET] = 1'b1;
        words_before = words_registered();
        last_edge    = adc_edge;
        if (running) begin
            while (adc_edge < last_edge + 8) @(posedge clk_adc);
            hold_adc();
        end
        adc_live = 1'b0;

        // Count held while the interface is in reset
        read_sample_count(held);
        check(held >= count_checked && held <= count_base + words_before / 4,
              $sformatf("count %0d held by the reset, after %0d before it and %0d samples sent",
                        held, count_checked, count_base + words_before / 4));
        read_status(status);
        check(!status[FIFO_OVERFLOW] && stat[STAT_FIFO_OVERFLOW] === 1'b0,
              $sformatf("fifo_overflow after an ADC interface reset (fill %0d, offset %0d)", fill, offset));

        // Restart with the clock stopped
        set_control(CONTROL_ADC_RESET, 1'b0);
        wait_cycles(20);
        word_zero_edge = adc_edge + 3;
        count_base     = held;
        adc_live       = 1'b1;
        word           = 5 + reset_trials % 4;
        schedule_pps(word);
        release_adc();
        wait_word(word + 40);
        wait_cycles(100);
        drain_records();
        check(expect_pps.size() == 0, $sformatf("1PPS record after the ADC interface reset missing (fill %0d, offset %0d)",
                                                 fill, offset));
        read_sample_count(after);
        check(after >= held + (word + 40) / 4 - 1 && after <= bench_count(),
              $sformatf("count %0d after the restart from %0d with %0d samples sent", after, held, bench_count()));
        count_checked = after;
    endtask

    // Count to a frame boundary
    task automatic align_count(output longint count);
        longint need;
        hold_adc();
        for (int attempt = 0; attempt < 3; attempt++) begin
            read_sample_count(count);
            need = (FRAME_SAMPLES - count % FRAME_SAMPLES) % FRAME_SAMPLES;
            if (need == 0) return;
            stop_word = 4 * (count - count_base + need - 1) + 3 + 2;
            release_adc();
            wait (adc_stopped);
            stop_word = NEVER;
        end
        fail($sformatf("sample count %0d not brought to a frame boundary", count));
    endtask

    task automatic run_adc_reset();
        bit          found;
        longint      count;
        logic [31:0] status;
        logic [31:0] ignored;
        int          fills [3];
        fills       = '{0, 2, 5};
        adc_ratio   = 6;
        spi_aligned = 1'b1;
        word_noise  = 1'b1;
        power_on(1'b0);
        check_chip_id();
        spi_write(REG_CAPTURE_NCO, QUARTER_TURN);
        wait_word(100);

        // Reset trials
        foreach (fills[fill])
            for (int offset = 0; offset < 6; offset++) adc_reset_trial(fills[fill], offset, 1'b1);
        adc_reset_trial(0, 0, 1'b0);
        adc_reset_trial(3, 3, 1'b0);

        // Sample FIFO overflow, two words a clk_core cycle
        read_status(status);
        check(!status[FIFO_OVERFLOW], "fifo_overflow before the overflow burst");
        adc_period = core_period / 2.0;
        adc_ratio  = 0;
        repeat (40) @(posedge clk_adc);
        adc_ratio  = 6;
        adc_period = 50.0;
        wait_cycles(200);
        read_status(status);
        check(status[FIFO_OVERFLOW] && stat[STAT_FIFO_OVERFLOW] === 1'b1, "fifo_overflow not set by a burst of 40 words");
        read_status(status);
        check(status[FIFO_OVERFLOW], "fifo_overflow not sticky");
        spi_write(REG_STATUS, 32'h1 << FIFO_OVERFLOW);
        read_status(status);
        check(!status[FIFO_OVERFLOW] && stat[STAT_FIFO_OVERFLOW] === 1'b0, "fifo_overflow not cleared by a write of 1");
        adc_reset_trial(0, 1, 1'b1);

        // Restarted vector stream
        align_count(count);
        spi_write(REG_CONTROL, control_shadow | (32'h1 << CONTROL_ADC_RESET));
        adc_live = 1'b0;
        wait_cycles(50);
        expect_register(REG_SAMPLE_COUNT_LO, count[31:0], "SAMPLE_COUNT_LO kept by the ADC interface reset");
        spi_write(REG_CONTROL, control_shadow & ~(32'h1 << CONTROL_ADC_RESET));
        wait_cycles(20);
        word_noise     = 1'b0;
        spi_aligned    = 1'b0;
        vector_offset  = count;
        prepare_case("adc_reset", found);
        if (!found) return;
        word_zero_edge = adc_edge + 3;
        count_base     = count;
        adc_live       = 1'b1;
        rotate_from    = 0;
        $display("%s: %0d resets, stream restarted at count %0d", test_name, reset_trials, count);
        host_setup();
        release_adc();
        play_stream(count + word_total / 4);
    endtask

    // ========================================================================
    // Run: mbist_live
    // ========================================================================

    // The vectors hold frames 0 to 3. From frame 4 the words repeat frames 1
    // to 3, so frames 3k+2 and 3k+3 equal frames 2 and 3, and frames 3k+1
    // follow other words and are dropped by a request.
    localparam int LIVE_TRIALS = 4;

    longint live_next_tag [LIVE_TRIALS];

    task automatic mbist_trials();
        int          delays [LIVE_TRIALS];
        logic [47:0] status;
        logic [31:0] value;
        longint      tag;
        longint      request;
        longint      cycles;
        longint      ready_cycle;
        longint      frame;
        logic [63:0] out;
        delays = '{1000, 4000, 7000, 10000};
        for (int trial = 0; trial < LIVE_TRIALS; trial++) begin
            frame = 1 + 3 * trial;
            tag   = frame * FRAME_SAMPLES;
            tap_scan(1'b1, 4, {60'h0, IR_MBIST_RUN}, out, 1'b1);
            wait_word(4 * (tag + FRAME_SAMPLES - 1) + 3);
            while (core_cycle < frame_end_cycle[tag] + delays[trial] - 30) @(posedge clk_core);
            tap_finish_pause();
            request = tap_idle_cycle;
            check(stat[ACQ_BUSY] === 1'b1, $sformatf("acquisition idle at the MBIST request in frame %0d", tag));
            repeat (3) tap_step(1'b0);
            mbist_wait(request, status, cycles);
            report_mbist(status);
            wait_pin_level(ACQ_READY, 1'b1, "acq_ready after MBIST");
            ready_cycle = core_cycle;
            $display("%s: acq_ready %0d cycles after the request", test_name, ready_cycle - request);
            read_status(value);
            check(value[MBIST_DROPPED] == 1'b1, $sformatf("mbist_dropped not set after the run in frame %0d", tag));
            spi_write(REG_STATUS, 32'h1 << MBIST_DROPPED);

            // Dropped and next frames
            results_skipped_tag.push_back(tag);
            tag = tag + FRAME_SAMPLES;
            while (edge_time_of_tag(tag) <= ready_cycle) begin
                results_skipped_tag.push_back(tag);
                tag = tag + FRAME_SAMPLES;
            end
            live_next_tag[trial] = tag;
            $display("%s: MBIST %0d cycles after the end of frame %0d, done after %0d cycles, next frame %0d",
                     test_name, request - frame_end_cycle[frame * FRAME_SAMPLES], frame * FRAME_SAMPLES,
                     cycles, tag);
        end
    endtask

    // First word of a frame
    function automatic longint edge_time_of_tag(input longint tag);
        longint word;
        word = 4 * (tag - count_base);
        return adc_edge_cycle + longint'($ceil((real'(word_edge(word) - adc_edge)) * adc_period / core_period));
    endfunction

    task automatic run_mbist_live();
        bit     found;
        longint frames;
        prepare_case("mbist_live", found);
        if (!found) return;
        frames          = 1 + 3 * LIVE_TRIALS;
        replay_from     = 4 * 4 * FRAME_SAMPLES;
        replay_base     = 4 * FRAME_SAMPLES;
        replay_period   = 3 * 4 * FRAME_SAMPLES;
        stop_word       = 4 * frames * FRAME_SAMPLES + 7;
        extend_watchdog(real'(stop_word) * adc_period / 1000.0 + 1000.0);
        epoch_open_from = 4 * FRAME_SAMPLES;
        results_wanted  = 0;
        mbist_expected  = 1'b1;
        power_on(1'b1);
        host_setup();
        fork
            mbist_trials();
        join_none
        release_adc();
        stream_host(frames * FRAME_SAMPLES + 2);
        host_until_cycle = core_cycle + 30000;
        stream_host(frames * FRAME_SAMPLES + 2);
        drain_records();
        check_records_done(0);
        foreach (live_next_tag[trial])
            check(result_seen.exists(live_next_tag[trial]),
                  $sformatf("frame %0d after MBIST trial %0d was not published", live_next_tag[trial], trial));
        $display("%s: %0d result sets compared", test_name, results_read);
    endtask

    // ========================================================================
    // Run: resets
    // ========================================================================

    // Register map checks
    task automatic register_checks();
        logic [6:0]  addresses [11];
        logic [31:0] widths [11];
        logic [6:0]  unlisted [7];
        logic [31:0] value;
        int          channels;
        addresses = '{REG_IRQ_ENABLE, REG_CAPTURE_NCO, REG_ACQ_CODE, REG_TX_CODE, REG_PPS_OUT_PHASE,
                      7'h40, 7'h41, 7'h42, 7'h43, 7'h44, 7'h45};
        widths    = '{32'h0000_3F0F, 32'hFFFF_FFFF, 32'h03FF_03FF, 32'h0000_03FF, 32'h007F_FFFF,
                      32'h03FF_03FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0FFF_FFFF, 32'hFFFF_FFFF};
        unlisted  = '{7'h0A, 7'h0F, 7'h20, 7'h23, 7'h3F, 7'h49, 7'h7F};
        expect_register(REG_CONTROL, 32'h0, "CONTROL after reset");
        foreach (addresses[index]) begin
            expect_register(addresses[index], 32'h0, $sformatf("register 0x%02h after reset", addresses[index]));
            spi_write(addresses[index], 32'hFFFF_FFFF);
            expect_register(addresses[index], widths[index], $sformatf("register 0x%02h written with ones", addresses[index]));
            spi_write(addresses[index], 32'h0);
        end
        foreach (unlisted[index]) begin
            spi_write(unlisted[index], 32'hFFFF_FFFF);
            expect_register(unlisted[index], 32'h0, $sformatf("unlisted address 0x%02h", unlisted[index]));
        end
        spi_write(REG_CHIP_ID, 32'h0);
        check_chip_id();
        spi_write(REG_CONTROL, 32'hFFFF_FF00);
        expect_register(REG_CONTROL, 32'h0, "CONTROL bits 31:8");
        spi_frame({1'b0, REG_IRQ_ENABLE}, 32'hFFFF_FFFF, value, 39);
        expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write frame cut at bit 39");
        count_channels(channels);
        $display("%s: %0d tracking channels", test_name, channels);
        for (int channel = 0; channel < 4; channel++) spi_write(channel_register(channel, CH_START), 32'h0);

        // irq and read-only bits
        wait_ready();
        check(irq === 1'b0, "irq high with IRQ_ENABLE 0");
        spi_write(REG_IRQ_ENABLE, 32'h1 << ACQ_READY);
        wait_cycles(20);
        check(irq === 1'b1, "irq low with acq_ready set and enabled");
        spi_write(REG_STATUS, 32'h1 << ACQ_READY);
        expect_register(REG_STATUS, 32'h1 << ACQ_READY, "STATUS after a write of 1 to acq_ready, which is read-only");
        spi_write(REG_IRQ_ENABLE, 32'h0);
        wait_cycles(20);
        check(irq === 1'b0, "irq high after IRQ_ENABLE cleared");
        spi_read(channel_register(0, CH_STATUS), value);
        check_value("CH_STATUS(0) running and lock bits after reset", value[2:0], 3'b000);
    endtask

    // Release and first frame
    task automatic release_reset_with_frame(input bit hold_adc_clock);
        logic [31:0] value;
        if (!hold_adc_clock) @(negedge clk_adc);
        #1.0;
        rst_n          = 1'b1;
        word_zero_edge = adc_edge + 3;
        count_base     = 0;
        adc_live       = 1'b1;
        control_shadow = 32'h0;
        #24.0;
        spi_read(REG_CHIP_ID, value);
        check_value("CHIP_ID read in the first frame after rst_n", value, CHIP_ID_VALUE);
    endtask

    // trst_n pulse and IDCODE
    task automatic trst_pulse_and_idcode(input logic [31:0] idcode);
        logic [31:0] again;
        logic [63:0] out;
        @(negedge tck);
        tms = 1'b1;
        #10.0;
        trst_n = 1'b0;
        #100.0;
        trst_n = 1'b1;
        repeat (2) tap_step(1'b1);
        tap_step(1'b0);
        read_idcode(again);
        check_value("IDCODE right after trst_n", again, idcode);
        tap_load(IR_SCAN_CFG);
        tap_data(3, 64'h0, out);
        check_value("SCAN_CFG after trst_n in mid-traffic", out[2:0], 3'b100);
    endtask

    task automatic run_resets();
        bit          found;
        logic [31:0] value;
        logic [31:0] idcode;
        logic [63:0] out;
        logic [63:0] pattern;
        longint      count;
        longint      held;
        int          overrange_bits [2];
        overrange_bits = '{24, 25};
        prepare_case("resets", found);
        if (!found) return;

        // All resets from the start state
        rst_n  = 1'b0;
        trst_n = 1'b0;
        hold_adc();
        #1000.0;
        spi_read(REG_CHIP_ID, value);
        check_value("CHIP_ID read in reset", value, 32'h0);
        spi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        spi_read(REG_STATUS, value);
        check_value("STATUS read in reset", value, 32'h0);
        @(negedge tck);
        trst_n       = 1'b1;
        tdo_checking = 1'b1;
        repeat (2) tap_step(1'b1);
        tap_step(1'b0);
        read_idcode(idcode);
        check(idcode[0] == 1'b1, "IDCODE bit 0 is not 1");
        tap_load(IR_SCAN_CFG);
        tap_data(3, 64'b101, out);
        check_value("SCAN_CFG after trst_n at power-on", out[2:0], 3'b100);
        release_reset_with_frame(1'b1);
        reset_seen = 1'b1;
        expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written in reset");
        register_checks();

        // trst_n during frame 2048
        host_setup();
        fork
            begin
                wait_word(4 * (2 * FRAME_SAMPLES + FRAME_SAMPLES - 1) + 3);
                wait_cycles(6000);
                check(stat[ACQ_BUSY] === 1'b1, "acquisition idle at the trst_n pulse");
                trst_pulse_and_idcode(idcode);
                tap_load(IR_SCAN_CFG);
                tap_data(3, 64'b101, out);
                tap_load(IR_BYPASS);
            end
        join_none
        results_wanted = result_total - 1;
        results_skipped_tag.push_back(3 * FRAME_SAMPLES);
        release_adc();
        play_stream(word_total / 4);

        // rst_n during frame 3072
        check(stat[ACQ_BUSY] === 1'b1, "acquisition idle before the rst_n pulse");
        pattern = 64'h00C3_5A96_F00F_1E2D;
        fork
            begin
                tap_data(57, pattern, out);
                check_value("BYPASS scan across rst_n", out[56:0], {pattern[55:0], 1'b0});
            end
            begin
                #1500.0;
                rst_n = 1'b0;
                #400.0;
                release_reset_with_frame(1'b1);
            end
        join
        expect_register(REG_CONTROL, 32'h0, "CONTROL after rst_n");
        expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
        read_status(value);
        check((value & 32'hFFFF_FFFE) == 32'h0, $sformatf("STATUS 0x%0h after rst_n", value));
        expect_record("record FIFO after rst_n", 64'h0);
        expect_register(REG_SAMPLE_COUNT_LO, 32'h0, "SAMPLE_COUNT_LO after rst_n");
        tap_load(IR_SCAN_CFG);
        tap_data(3, 64'b000, out);
        check_value("SCAN_CFG kept over rst_n", out[2:0], 3'b101);
        wait_cycles(30000);
        expect_register(REG_RESULT_TAG_HI, 32'h0, "RESULT_TAG_HI: frame 3072 published after rst_n");

        // ADC interface reset alone
        word_noise = 1'b1;
        spi_write(REG_IRQ_ENABLE, 32'h1 << MBIST_DROPPED);
        release_adc();
        wait_word(800);
        set_control(CONTROL_ADC_RESET, 1'b1);
        count    = bench_count();
        adc_live = 1'b0;
        tap_load(IR_IDCODE);
        read_idcode(value);
        check_value("IDCODE during the ADC interface reset", value, idcode);
        read_sample_count(held);
        check(held >= 195 && held <= count, $sformatf("count %0d held by the ADC interface reset, %0d sent", held, count));
        wait_cycles(200);
        read_sample_count(count);
        check_value("count during the ADC interface reset", count, held);
        expect_register(REG_IRQ_ENABLE, 32'h1 << MBIST_DROPPED, "IRQ_ENABLE over the ADC interface reset");
        set_control(CONTROL_ADC_RESET, 1'b0);
        wait_cycles(2400);
        read_sample_count(count);
        check(count > held + 60 && count < held + 110, $sformatf("count %0d after release from %0d", count, held));
        read_status(value);
        check(!value[FIFO_OVERFLOW], "fifo_overflow after the ADC interface reset");
        check(!value[ADC_OVERRANGE], "adc_overrange set with no overrange word");

        // Overrange flag
        word_zero_edge = adc_edge + 1;
        count_base     = count;
        adc_live       = 1'b1;
        foreach (overrange_bits[index]) begin
            overrange_bit = overrange_bits[index];
            overrange_at  = words_registered() + 40;
            wait_word(overrange_at + 40);
            read_status(value);
            check(value[ADC_OVERRANGE], $sformatf("adc_overrange not set after a word with bit %0d set", overrange_bit));
            read_status(value);
            check(value[ADC_OVERRANGE], "adc_overrange not sticky");
            spi_write(REG_STATUS, 32'h1 << ADC_OVERRANGE);
            read_status(value);
            check(!value[ADC_OVERRANGE], "adc_overrange not cleared by a write of 1");
        end
        check_chip_id();
    endtask

    // ========================================================================
    // Run: tap
    // ========================================================================

    task automatic check_bypass(input logic [3:0] code);
        logic [63:0] pattern;
        logic [63:0] out;
        pattern = 64'h0000_0000_0000_a5c3;
        tap_load(code);
        tap_data(17, pattern, out);
        check_value($sformatf("BYPASS delay with IR %b", code), out[16:0], {pattern[15:0], 1'b0});
    endtask

    task automatic check_length(input logic [3:0] code, input int length);
        logic [63:0] pattern;
        logic [63:0] out;
        pattern = 64'h0000_0000_0000_00b5;
        tap_load(code);
        tap_data(length + 8, pattern, out);
        check_value($sformatf("data register length of IR %b", code), out[length +: 8], pattern[7:0]);
    endtask

    task automatic read_idcode(output logic [31:0] idcode);
        logic [63:0] out;
        tap_data(32, 64'h0, out);
        idcode = out[31:0];
    endtask

    task automatic run_tap();
        logic [31:0] idcode;
        logic [31:0] again;
        logic [63:0] out;
        logic [3:0]  captured;
        logic [3:0]  unused [6];
        unused = '{4'b0000, 4'b0010, 4'b0101, 4'b0111, 4'b1011, 4'b1100};
        power_on(1'b0);

        // IDCODE and SCAN_CFG after trst_n
        read_idcode(idcode);
        $display("%s: IDCODE 0x%08h (0x%08h expected by the TAP's definition)", test_name, idcode, IDCODE_TOLD);
        check(idcode[0] == 1'b1, "IDCODE bit 0 is not 1");
        check(idcode != 32'h0 && idcode != 32'hffff_ffff, "IDCODE is all zeros or all ones");
        tap_load(IR_SCAN_CFG);
        tap_data(3, 64'b011, out);
        check_value("SCAN_CFG after trst_n at power-on", out[2:0], 3'b100);

        // Instruction capture and bypass
        tap_instruction(IR_BYPASS, captured);
        check_value("IR capture pattern", {62'h0, captured[1:0]}, 64'b01);
        check_bypass(IR_BYPASS);
        foreach (unused[index]) check_bypass(unused[index]);

        // Register lengths
        check_length(IR_IDCODE, 32);
        check_length(IR_MBIST_STATUS, 48);
        check_length(IR_SCAN_CFG, 3);
        check_length(IR_MBIST_RUN, 1);

        // Test-Logic-Reset by TMS selects IDCODE and keeps SCAN_CFG. The
        // length check above leaves 000 in SCAN_CFG.
        tap_load(IR_SCAN_CFG);
        tap_data(3, 64'b011, out);
        check_value("SCAN_CFG after its length check", out[2:0], 3'b000);
        tap_load(IR_BYPASS);
        repeat (5) tap_step(1'b1);
        tap_step(1'b0);
        read_idcode(again);
        check_value("IDCODE after TMS reset", again, idcode);

        // SCAN_CFG write and read-back
        tap_load(IR_SCAN_CFG);
        tap_data(3, 64'b101, out);
        check_value("SCAN_CFG after TMS reset", out[2:0], 3'b011);
        tap_data(3, 64'b010, out);
        check_value("SCAN_CFG read-back", out[2:0], 3'b101);
        tap_data(3, 64'b111, out);
        check_value("SCAN_CFG read-back", out[2:0], 3'b010);

        // trst_n resets
        tap_pin_reset(100.0);
        tap_step(1'b0);
        read_idcode(again);
        check_value("IDCODE after trst_n", again, idcode);
        tap_load(IR_SCAN_CFG);
        tap_data(3, 64'b000, out);
        check_value("SCAN_CFG after trst_n", out[2:0], 3'b100);

        // Pause states
        tap_load(IR_BYPASS);
        tap_scan(1'b0, 4, 64'h5, out, 1'b1);
        repeat (3) tap_step(1'b0);
        tap_finish_pause();
        check_chip_id();
    endtask

    // ========================================================================
    // Run: mbist
    // ========================================================================

    // MBIST_STATUS poll
    task automatic mbist_wait(input longint request_cycle, output logic [47:0] status, output longint cycles);
        logic        done;
        logic        pass;
        logic [63:0] out;
        cycles = -1;
        tap_load(IR_MBIST_STATUS);
        tap_step(1'b1);
        for (int poll = 0; poll < 400; poll++) begin
            tap_step(1'b0);
            tap_step(1'b0);
            tap_cycle(1'b0, 1'b0, done);
            tap_cycle(1'b1, 1'b0, pass);
            tap_step(1'b1);
            if (done === 1'b1) begin
                cycles = tap_capture_cycle - request_cycle;
                break;
            end
            tap_step(1'b1);
        end
        tap_step(1'b0);
        if (cycles < 0) fail("MBIST_STATUS never showed done");
        tap_data(48, 64'h0, out);
        status = out[47:0];
    endtask

    task automatic report_mbist(input logic [47:0] status);
        $display("%s: MBIST_STATUS 0x%012h: done %0d pass %0d macro %0d address %0d port %0d bits 0x%08h",
                 test_name, status, status[0], status[1], status[5:2], status[14:6], status[15], status[47:16]);
        check(status[0] == 1'b1, "MBIST_STATUS done is 0");
        check(status[1] == 1'b1, "MBIST_STATUS pass is 0");
    endtask

    task automatic run_mbist();
        logic [31:0] idcode;
        logic [31:0] value;
        logic [47:0] status;
        longint      cycles;
        longint      second;
        longint      request;
        power_on(1'b0);
        read_idcode(idcode);
        $display("%s: IDCODE 0x%08h (0x%08h expected by the TAP's definition)", test_name, idcode, IDCODE_TOLD);
        check(idcode[0] == 1'b1, "IDCODE bit 0 is not 1");
        check_chip_id();
        wait_ready();

        // One run
        tap_load(IR_MBIST_RUN);
        request = tap_idle_cycle;
        repeat (3) tap_step(1'b0);
        read_status(value);
        check(value[MBIST_BUSY] == 1'b1 && stat[MBIST_BUSY] === 1'b1, "mbist_busy not set during the run");
        mbist_wait(request, status, cycles);
        report_mbist(status);
        read_status(value);
        check(value[MBIST_BUSY] == 1'b0 && stat[MBIST_BUSY] === 1'b0, "mbist_busy still set after done");
        wait_ready();
        $display("%s: MBIST done %0d cycles after the request", test_name, cycles);

        // Request during a run
        tap_load(IR_MBIST_RUN);
        request = tap_idle_cycle;
        wait_cycles(2400);
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b1);
        tap_step(1'b0);
        repeat (3) tap_step(1'b0);
        mbist_wait(request, status, second);
        report_mbist(status);
        check(second < cycles + 300, $sformatf("MBIST_RUN during a run restarted it (%0d against %0d cycles)", second, cycles));
        wait_ready();
        check_chip_id();
        $display("FIGURE mbist_cycles %0d", cycles);
    endtask

    // ========================================================================
    // Dispatch
    // ========================================================================

    // Both resets fall at time 0, so that asynchronous resets act before the
    // first clock edge
    initial begin : main
        real period;
        rst_n  = 1'b0;
        trst_n = 1'b0;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        verbose = $test$plusargs("verbose");
        void'($value$plusargs("cases=%s", case_root));
        if ($value$plusargs("period_ns=%f", period)) core_period = period;
        case (test_name)
            "workload":   watchdog_us = 5000.0;
            "mbist_live": watchdog_us = 3500.0;
            "mbist", "tap": watchdog_us = 400.0;
            default:      watchdog_us = 2500.0;
        endcase
        if (test_name == "rate") adc_period = 49.5;
        if (test_name == "overrun") core_period = 10.0;
        clocks_on      = 1'b1;
        watchdog_armed = 1'b1;
        case (test_name)
            "workload":   run_workload();
            "mbist":      run_mbist();
            "acq_bins":   run_acq_bins();
            "rate":       run_rate();
            "fraction":   run_fraction();
            "records":    run_records();
            "adc_reset":  run_adc_reset();
            "mbist_live": run_mbist_live();
            "pps":        run_pps();
            "resets":     run_resets();
            "overrun":    run_overrun();
            "tap":        run_tap();
            default:      fail($sformatf("no run named %s", test_name));
        endcase
        finish_run();
    end

endmodule
