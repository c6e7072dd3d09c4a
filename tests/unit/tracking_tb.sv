// ============================================================================
// tracking_tb.sv : tracking unit test against generated epoch records
// ============================================================================

`timescale 1ns / 1ps

module tb;

    parameter int CHANNELS = 3;

    localparam int MAX_SAMPLES = 20000;
    localparam int MAX_RECORDS = 64;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4 clk = !clk;

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------

    logic                       sample_valid = 1'b0;
    logic [15:0]                sample_i = '0;
    logic [15:0]                sample_q = '0;
    logic [39:0]                sample_count = '0;
    logic [CHANNELS-1:0]        channel_enable = '0;
    logic [CHANNELS-1:0][9:0]   ch_seed = '0;
    logic [CHANNELS-1:0][9:0]   ch_start_chip = '0;
    logic [CHANNELS-1:0][31:0]  ch_start_count = '0;
    logic [CHANNELS-1:0][31:0]  ch_carrier = '0;
    logic [CHANNELS-1:0][31:0]  ch_code_freq = '0;
    logic [CHANNELS-1:0][27:0]  ch_gains = '0;
    logic [CHANNELS-1:0][31:0]  ch_lock_thr = '0;
    logic                       epoch_valid;
    logic [1:0]                 epoch_channel;
    logic [39:0]                epoch_count;
    logic [15:0]                epoch_fraction;
    logic [1:0]                 epoch_lock;
    logic [CHANNELS-1:0]        ch_running;
    logic [CHANNELS-1:0]        ch_code_lock;
    logic [CHANNELS-1:0]        ch_carrier_lock;
    logic [CHANNELS-1:0][15:0]  ch_q;
    logic [CHANNELS-1:0][31:0]  ch_carrier_now;
    logic [CHANNELS-1:0][31:0]  ch_prompt;

    tracking #(
        .CHANNELS (CHANNELS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .sample_valid    (sample_valid),
        .sample_i        (sample_i),
        .sample_q        (sample_q),
        .sample_count    (sample_count),
        .channel_enable  (channel_enable),
        .ch_seed         (ch_seed),
        .ch_start_chip   (ch_start_chip),
        .ch_start_count  (ch_start_count),
        .ch_carrier      (ch_carrier),
        .ch_code_freq    (ch_code_freq),
        .ch_gains        (ch_gains),
        .ch_lock_thr     (ch_lock_thr),
        .epoch_valid     (epoch_valid),
        .epoch_channel   (epoch_channel),
        .epoch_count     (epoch_count),
        .epoch_fraction  (epoch_fraction),
        .epoch_lock      (epoch_lock),
        .ch_running      (ch_running),
        .ch_code_lock    (ch_code_lock),
        .ch_carrier_lock (ch_carrier_lock),
        .ch_q            (ch_q),
        .ch_carrier_now  (ch_carrier_now),
        .ch_prompt       (ch_prompt)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [63:0] config_words [0:63];
    logic [31:0] samples [0:MAX_SAMPLES-1];
    logic [63:0] expected [0:MAX_RECORDS-1];
    logic [63:0] received [0:MAX_RECORDS-1];
    int          sample_total;
    int          record_total;
    int          period;
    int          case_channels;
    int          restart_channel;
    int          received_total = 0;
    int          errors = 0;

    // ------------------------------------------------------------------------
    // Record monitor
    // ------------------------------------------------------------------------

    logic [63:0] record_word;

    assign record_word = {2'b00, epoch_channel, epoch_lock, 2'b00, epoch_count, epoch_fraction};

    always @(posedge clk) begin
        if (rst_n && epoch_valid) begin
            if (received_total >= record_total) begin
                $display("FAIL extra record %016h", record_word);
                errors++;
            end else if (record_word !== expected[received_total]) begin
                $display("FAIL record %0d: got %016h, expected %016h",
                         received_total, record_word, expected[received_total]);
                errors++;
            end
            if (received_total < MAX_RECORDS) begin
                received[received_total] = record_word;
            end
            received_total++;
        end
    end

    // ------------------------------------------------------------------------
    // Channel clock edges while counting is set
    // ------------------------------------------------------------------------

    logic counting = 1'b0;
    int   channel_edges [CHANNELS];

    for (genvar c = 0; c < CHANNELS; c++) begin : g_edges
        initial channel_edges[c] = 0;

        always @(posedge dut.channel_clk[c]) begin
            if (counting) begin
                channel_edges[c]++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer latency from a dump to the last loop update
    // ------------------------------------------------------------------------

    int cycle = 0;
    int dump_cycle = 0;
    int latency_max = 0;
    int epoch_cycle = 0;
    int epoch_gap_min = 1000;

    always @(posedge clk) begin
        cycle++;
        if (rst_n && (|dut.dump_done)) begin
            dump_cycle = cycle;
        end
        if (rst_n && (|dut.loop_write) && cycle - dump_cycle > latency_max) begin
            latency_max = cycle - dump_cycle;
        end
        if (rst_n && epoch_valid) begin
            if (epoch_cycle != 0 && cycle - epoch_cycle < epoch_gap_min) begin
                epoch_gap_min = cycle - epoch_cycle;
            end
            epoch_cycle = cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Sub-sample separation of two channels
    // ------------------------------------------------------------------------

    function automatic longint record_time(logic [63:0] word);
        return longint'(word[55:16]) * 32768 + longint'(word[14:0]);
    endfunction

    task automatic check_separation();
        int     channel_a;
        int     channel_b;
        longint separation;
        longint tolerance;
        int     pairs;
        longint times_a [$];
        longint times_b [$];
        longint difference;

        channel_a  = int'(config_words[5]);
        channel_b  = int'(config_words[6]);
        separation = longint'(config_words[7]);
        tolerance  = longint'(config_words[8]);
        pairs      = int'(config_words[9]);
        if (pairs == 0) begin
            return;
        end
        for (int r = 0; r < received_total && r < MAX_RECORDS; r++) begin
            if (received[r][61:60] == 2'(channel_a)) begin
                times_a.push_back(record_time(received[r]));
            end
            if (received[r][61:60] == 2'(channel_b)) begin
                times_b.push_back(record_time(received[r]));
            end
        end
        if (times_a.size() < pairs || times_b.size() < pairs) begin
            $display("FAIL too few records for the separation check");
            errors++;
            return;
        end
        for (int k = 1; k <= pairs; k++) begin
            difference = times_b[times_b.size() - k] - times_a[times_a.size() - k];
            $display("separation %0d: %0d (expected %0d +- %0d, units of 2^-15 sample)",
                     k, difference, separation, tolerance);
            if (difference > separation + tolerance || difference < separation - tolerance) begin
                $display("FAIL separation of channels %0d and %0d", channel_a, channel_b);
                errors++;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // One case
    // ------------------------------------------------------------------------

    task automatic run_case(string vectors);
        int errors_before;

        // Registers behind closed clock gates reset on the falling edge alone
        rst_n = 1'b0;
        errors_before  = errors;
        received_total = 0;
        dump_cycle     = 0;
        latency_max    = 0;
        epoch_cycle    = 0;
        epoch_gap_min  = 1000;
        channel_enable = '0;
        ch_seed        = '0;
        ch_start_chip  = '0;
        ch_start_count = '0;
        ch_carrier     = '0;
        ch_code_freq   = '0;
        ch_gains       = '0;
        ch_lock_thr    = '0;
        sample_count   = '0;

        // A file that is missing or short must not leave words of the last case
        foreach (config_words[k]) begin
            config_words[k] = 'x;
        end
        foreach (expected[k]) begin
            expected[k] = 'x;
        end
        $readmemh({vectors, ".cfg"}, config_words);
        $readmemh({vectors, ".smp"}, samples);
        $readmemh({vectors, ".rec"}, expected);
        sample_total  = int'(config_words[1]);
        record_total  = int'(config_words[2]);
        period        = int'(config_words[3]);
        case_channels = int'(config_words[4]);
        if ($isunknown(config_words[2]) || sample_total == 0 || record_total == 0) begin
            $display("FAIL vectors %s missing or empty", vectors);
            $display("UNIT FAIL");
            $fatal(1, "no vectors");
        end
        if (sample_total > MAX_SAMPLES || record_total > MAX_RECORDS) begin
            $display("FAIL vectors %s do not fit this testbench", vectors);
            $display("UNIT FAIL");
            $fatal(1, "vectors too large");
        end

        // Channels beyond the unit's own are left out with their records
        if (case_channels > CHANNELS) begin
            int kept;
            kept = 0;
            for (int r = 0; r < record_total; r++) begin
                if (int'(expected[r][61:60]) < CHANNELS) begin
                    expected[kept] = expected[r];
                    kept++;
                end
            end
            record_total  = kept;
            case_channels = CHANNELS;
        end

        for (int c = 0; c < case_channels; c++) begin
            ch_seed[c]        = config_words[15 + 7 * c][9:0];
            ch_start_chip[c]  = config_words[16 + 7 * c][9:0] ^ 10'h155;
            ch_start_count[c] = config_words[17 + 7 * c][31:0];
            ch_carrier[c]     = config_words[18 + 7 * c][31:0];
            ch_code_freq[c]   = config_words[19 + 7 * c][31:0];
            ch_gains[c]       = config_words[20 + 7 * c][27:0];
            ch_lock_thr[c]    = config_words[21 + 7 * c][31:0];
        end

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        // A first start chip is replaced while idle, so the generator restarts
        for (int c = 0; c < case_channels; c++) begin
            channel_enable[c] = 1'b1;
        end
        repeat (300) @(negedge clk);
        for (int c = 0; c < case_channels; c++) begin
            ch_start_chip[c] = config_words[16 + 7 * c][9:0];
        end
        repeat (40) @(negedge clk);

        // The restarted channel stops between two samples and is enabled
        // again with its new start
        restart_channel = config_words[10][31] ? -1 : int'(config_words[10][7:0]);
        counting = 1'b1;
        for (int k = 0; k < sample_total; k++) begin
            if (restart_channel >= 0 && restart_channel < CHANNELS && k == int'(config_words[11])) begin
                channel_enable[restart_channel] = 1'b0;
                @(negedge clk);
                @(negedge clk);
                if (ch_running[restart_channel] || ch_code_lock[restart_channel]) begin
                    $display("FAIL channel %0d still running after its enable was cleared",
                             restart_channel);
                    errors++;
                end
            end
            if (restart_channel >= 0 && restart_channel < CHANNELS && k == int'(config_words[12])) begin
                ch_start_chip[restart_channel]  = config_words[13][9:0];
                ch_start_count[restart_channel] = config_words[14][31:0];
                channel_enable[restart_channel] = 1'b1;
            end
            sample_valid = 1'b1;
            sample_i     = samples[k][31:16];
            sample_q     = samples[k][15:0];
            sample_count = config_words[0][39:0] + 40'(k);
            @(negedge clk);
            sample_valid = 1'b0;
            repeat (period - 1) @(negedge clk);
        end
        repeat (400) @(negedge clk);
        counting = 1'b0;
        for (int c = 0; c < case_channels; c++) begin
            if (channel_edges[c] == 0) begin
                $display("FAIL channel %0d was never clocked while running", c);
                errors++;
            end
            channel_edges[c] = 0;
        end

        if (received_total != record_total) begin
            $display("FAIL %0d records, expected %0d", received_total, record_total);
            errors++;
        end
        check_separation();

        // Status outputs follow the last record of each channel
        for (int c = 0; c < case_channels; c++) begin
            logic [1:0] last_lock;
            last_lock = 2'b00;
            for (int r = 0; r < received_total && r < MAX_RECORDS; r++) begin
                if (received[r][61:60] == 2'(c)) begin
                    last_lock = received[r][59:58];
                end
            end
            if (!ch_running[c] || {ch_carrier_lock[c], ch_code_lock[c]} !== last_lock) begin
                $display("FAIL channel %0d status: running %b, lock %b%b, last record lock %b",
                         c, ch_running[c], ch_carrier_lock[c], ch_code_lock[c], last_lock);
                errors++;
            end
        end

        // Clearing the enable stops the channel and its lock flags
        channel_enable = '0;
        repeat (3) @(negedge clk);
        if (ch_running != '0 || ch_code_lock != '0 || ch_carrier_lock != '0) begin
            $display("FAIL channels still running or locked after the enables were cleared");
            errors++;
        end

        // The gates of idle channels pass no edge, samples arriving or not
        counting = 1'b1;
        for (int k = 0; k < 20; k++) begin
            sample_valid = 1'b1;
            @(negedge clk);
            sample_valid = 1'b0;
            repeat (period - 1) @(negedge clk);
        end
        counting = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (channel_edges[c] != 0) begin
                $display("FAIL channel %0d clocked %0d times while idle", c, channel_edges[c]);
                errors++;
            end
        end

        $display("%0d records checked for %s, %s", received_total, vectors,
                 (errors == errors_before) ? "pass" : "FAIL");
        $display("longest dump to loop update %0d cycles, closest records %0d cycles apart",
                 latency_max, epoch_gap_min);
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Every case in turn, or the one named by +vectors
    string case_list [$] = '{
        "tests/cases/tracking/three",
        "tests/cases/tracking/four",
        "tests/cases/tracking/restart",
        "tests/cases/tracking/skip",
        "tests/cases/tracking/stall"
    };

    initial begin
        string chosen;

        #1;
        if ($value$plusargs("vectors=%s", chosen)) begin
            case_list = '{chosen};
        end
        foreach (case_list[k]) begin
            run_case(case_list[k]);
        end

        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL");
            $fatal(1, "%0d checks failed", errors);
        end
    end

endmodule
