// ============================================================================
// capture_tb.sv : capture datapath against generated samples
// ============================================================================

module capture_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int WORDS_0   = 4098;
    localparam int WORDS_1   = 2002;
    localparam int WORDS_2   = 2400;
    localparam int SAMPLES_0 = WORDS_0 / 4;
    localparam int SAMPLES_1 = WORDS_1 / 4;
    localparam int SAMPLES_2 = WORDS_2 / 4;

    // Stops of segment 2, in cycles, in the order of the marked words
    localparam int PAUSE_CYCLES [3] = '{2000, 300, 37};

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        if_rst_n = 1'b0;
    logic        fifo_valid = 1'b0;
    logic [27:0] fifo_data = '0;
    logic        fifo_pop;
    logic [31:0] nco_freq = '0;
    logic        sample_valid;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [39:0] sample_count;
    logic        sample_tx;
    logic [1:0]  sample_tx_pos;
    logic        sample_pps;
    logic [1:0]  sample_pps_pos;
    logic        sample_ovr;
    logic [39:0] count_now;
    logic        frame_wr_en;
    logic        frame_wr_buffer;
    logic [9:0]  frame_wr_addr;
    logic [31:0] frame_wr_data;
    logic        frame_done;
    logic        frame_done_buffer;
    logic [39:0] frame_done_tag;
    logic        frame_overrun;
    logic        mbist_dropped;
    logic        writer_idle;

    always #4 clk = ~clk;

    capture dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .clock_gate_test   (1'b0),
        .if_rst_n          (if_rst_n),
        .fifo_valid        (fifo_valid),
        .fifo_data         (fifo_data),
        .fifo_pop          (fifo_pop),
        .nco_freq          (nco_freq),
        .acq_accepting     (1'b1),
        .acq_enabled       (1'b1),
        .acq_busy          (1'b0),
        .mbist_hold        (1'b0),
        .sample_valid      (sample_valid),
        .sample_i          (sample_i),
        .sample_q          (sample_q),
        .sample_count      (sample_count),
        .sample_tx         (sample_tx),
        .sample_tx_pos     (sample_tx_pos),
        .sample_pps        (sample_pps),
        .sample_pps_pos    (sample_pps_pos),
        .sample_ovr        (sample_ovr),
        .count_now         (count_now),
        .frame_wr_en       (frame_wr_en),
        .frame_wr_buffer   (frame_wr_buffer),
        .frame_wr_addr     (frame_wr_addr),
        .frame_wr_data     (frame_wr_data),
        .frame_done        (frame_done),
        .frame_done_buffer (frame_done_buffer),
        .frame_done_tag    (frame_done_tag),
        .frame_overrun     (frame_overrun),
        .mbist_dropped     (mbist_dropped),
        .writer_idle       (writer_idle)
    );

    logic [63:0] words_0 [WORDS_0];
    logic [63:0] words_1 [WORDS_1];
    logic [63:0] words_2 [WORDS_2];
    logic [47:0] samples_0 [SAMPLES_0];
    logic [47:0] samples_1 [SAMPLES_1];
    logic [47:0] samples_2 [SAMPLES_2];

    int    errors = 0;
    int    segment = 0;
    int    word_index = 0;
    int    sample_index = 0;
    int    cycle = 0;
    int    last_pop = -100;
    int    pops = 0;
    bit    back_to_back = 1'b1;
    int    unsigned gap_seed = 7;
    int    paused_word = -1;
    int    pauses = 0;
    int    pause_left = 0;
    bit    stopped = 1'b0;

    // ------------------------------------------------------------------------
    // FIFO stand-in: back to back in segment 0, random gaps in segment 1,
    // back to back with long stops in segment 2
    // ------------------------------------------------------------------------

    function automatic logic [63:0] head_word();
        case (segment)
            0:       return words_0[word_index];
            1:       return words_1[word_index];
            default: return words_2[word_index];
        endcase
    endfunction

    function automatic int segment_words();
        case (segment)
            0:       return WORDS_0;
            1:       return WORDS_1;
            default: return WORDS_2;
        endcase
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (fifo_pop) begin
            if (!fifo_valid) begin
                $display("ERROR: pop of an empty FIFO at cycle %0d", cycle);
                errors++;
            end
            if (cycle - last_pop < 5) begin
                $display("ERROR: pops %0d cycles apart at cycle %0d", cycle - last_pop, cycle);
                errors++;
            end
            if (back_to_back && pops > 0 && !stopped && cycle - last_pop != 5) begin
                $display("ERROR: back-to-back pops %0d cycles apart at cycle %0d", cycle - last_pop, cycle);
                errors++;
            end
            last_pop <= cycle;
            pops <= pops + 1;
            stopped = 1'b0;
            word_index <= word_index + 1;
        end
    end

    // A stop stands for a clk_adc pause with a CAPTURE_NCO write in it. The
    // new value comes half way through, long after the last pop.
    always @(negedge clk) begin
        logic [63:0] head;
        if (segment == 2 && word_index < WORDS_2 && words_2[word_index][60] && paused_word != word_index) begin
            paused_word = word_index;
            pause_left  = PAUSE_CYCLES[pauses];
            pauses++;
        end
        if (pause_left > 0) begin
            head = head_word();
            pause_left--;
            stopped = 1'b1;
            fifo_valid <= 1'b0;
            fifo_data  <= 'x;
            if (pause_left == PAUSE_CYCLES[pauses - 1] / 2) begin
                nco_freq <= head[31:0];
            end
        end else if (word_index < segment_words() && if_rst_n && (back_to_back || ($urandom(gap_seed) % 3 != 0))) begin
            head = head_word();
            fifo_valid <= 1'b1;
            fifo_data  <= head[59:32];
            nco_freq   <= head[31:0];
        end else begin
            fifo_valid <= 1'b0;
            fifo_data  <= 'x;
        end
        gap_seed = gap_seed * 1103515245 + 12345;
    end

    // ------------------------------------------------------------------------
    // Sample check
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        logic [47:0] expected;
        logic [39:0] expected_count;
        if (sample_valid) begin
            if (segment == 0) begin
                expected       = sample_index < SAMPLES_0 ? samples_0[sample_index] : 'x;
                expected_count = 40'(sample_index);
            end else if (segment == 1) begin
                expected       = sample_index < SAMPLES_1 ? samples_1[sample_index] : 'x;
                expected_count = 40'(SAMPLES_0 + sample_index);
            end else begin
                expected       = sample_index < SAMPLES_2 ? samples_2[sample_index] : 'x;
                expected_count = 40'(SAMPLES_0 + SAMPLES_1 + sample_index);
            end
            if ({sample_ovr, sample_pps_pos, sample_pps, sample_tx_pos, sample_tx, 1'b0, sample_i, sample_q} !== expected) begin
                if (errors < 20) begin
                    $display("ERROR: segment %0d sample %0d: got %h_%h_%h flags %b, expected %h",
                             segment, sample_index, sample_i, sample_q, sample_count,
                             {sample_ovr, sample_pps_pos, sample_pps, sample_tx_pos, sample_tx}, expected);
                end
                errors++;
            end
            if (sample_count !== expected_count || count_now !== expected_count) begin
                $display("ERROR: sample %0d count %0d, count_now %0d, expected %0d",
                         sample_index, sample_count, count_now, expected_count);
                errors++;
            end
            sample_index <= sample_index + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        $readmemh("tests/cases/capture/words_0.hex", words_0);
        $readmemh("tests/cases/capture/words_1.hex", words_1);
        $readmemh("tests/cases/capture/words_2.hex", words_2);
        $readmemh("tests/cases/capture/samples_0.hex", samples_0);
        $readmemh("tests/cases/capture/samples_1.hex", samples_1);
        $readmemh("tests/cases/capture/samples_2.hex", samples_2);

        repeat (3) @(posedge clk);
        rst_n    <= 1'b1;
        if_rst_n <= 1'b1;

        // Segment 0, one word every 5 cycles
        wait (word_index == WORDS_0);
        repeat (40) @(posedge clk);
        if (sample_index != SAMPLES_0) begin
            $display("ERROR: segment 0 gave %0d samples, expected %0d", sample_index, SAMPLES_0);
            errors++;
        end

        // ADC interface reset drops the last two words and restarts the decimator
        if_rst_n <= 1'b0;
        repeat (10) @(posedge clk);
        segment      = 1;
        word_index   = 0;
        sample_index = 0;
        back_to_back = 1'b0;
        if_rst_n     <= 1'b1;
        wait (word_index == WORDS_1);
        repeat (40) @(posedge clk);
        if (sample_index != SAMPLES_1) begin
            $display("ERROR: segment 1 gave %0d samples, expected %0d", sample_index, SAMPLES_1);
            errors++;
        end

        // Segment 2, back to back but for three stops, two with a new NCO
        if_rst_n <= 1'b0;
        repeat (10) @(posedge clk);
        segment      = 2;
        word_index   = 0;
        sample_index = 0;
        back_to_back = 1'b1;
        stopped      = 1'b1;
        if_rst_n     <= 1'b1;
        wait (word_index == WORDS_2);
        repeat (40) @(posedge clk);
        if (sample_index != SAMPLES_2) begin
            $display("ERROR: segment 2 gave %0d samples, expected %0d", sample_index, SAMPLES_2);
            errors++;
        end
        if (pauses != $size(PAUSE_CYCLES)) begin
            $display("ERROR: %0d stops made, expected %0d", pauses, $size(PAUSE_CYCLES));
            errors++;
        end
        if (count_now != 40'(SAMPLES_0 + SAMPLES_1 + SAMPLES_2)) begin
            $display("ERROR: count_now %0d at the end", count_now);
            errors++;
        end

        $display("gated clocks: %0d first-stage edges for %0d mixer words, %0d second-stage edges for %0d outputs",
                 first_edges, first_loads, second_edges, second_loads);
        $display("              %0d sample edges for %0d sample loads", sample_edges, sample_loads);
        if (first_edges != first_loads || second_edges != second_loads || sample_edges != sample_loads
                || first_loads == 0 || second_loads == 0 || sample_loads == 0) begin
            $display("ERROR: a gated clock runs in cycles without its load");
            errors++;
        end

        $display("%0d samples checked, %0d errors", SAMPLES_0 + SAMPLES_1 + SAMPLES_2, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $fatal(1, "UNIT FAIL");
        end
    end

    // ------------------------------------------------------------------------
    // Gated clocks
    // ------------------------------------------------------------------------

    // Each half-band delay line loads once for two valid words, its odd and
    // its even half in turn, and the sample registers with a decimated sample
    int first_loads  = 0;
    int second_loads = 0;
    int sample_loads = 0;
    int first_edges  = 0;
    int second_edges = 0;
    int sample_edges = 0;

    always @(posedge clk) begin
        if (dut.u_halfband.x_valid) begin
            first_loads++;
        end
        if (dut.u_halfband.u_valid) begin
            second_loads++;
        end
        if (dut.v_valid || dut.sample_valid) begin
            sample_loads++;
        end
    end

    always @(posedge dut.u_halfband.first_odd_clk or posedge dut.u_halfband.first_even_clk) begin
        first_edges++;
    end

    always @(posedge dut.u_halfband.second_odd_clk or posedge dut.u_halfband.second_even_clk) begin
        second_edges++;
    end

    always @(posedge dut.sample_clk) begin
        sample_edges++;
    end

    initial begin
        #2000000;
        $fatal(1, "UNIT FAIL: time-out");
    end

endmodule
