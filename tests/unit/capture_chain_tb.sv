// ============================================================================
// capture_chain_tb.sv : receiver, FIFO and capture at the lowest clock ratio
// ============================================================================

module capture_chain_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int WORDS   = 4098;
    localparam int SAMPLES = WORDS / 4;

    // clk_adc 1% fast (49.5 ns) against clk_core at 5.05 times 20 MHz (9.9 ns)
    realtime adc_half = 24.75;
    realtime core_half = 4.95;

    logic        clk_adc = 1'b0;
    logic        clk_core = 1'b0;
    logic        rst_n = 1'b0;
    logic [11:0] adc_i = '0;
    logic [11:0] adc_q = '0;
    logic        adc_ovr_i = 1'b0;
    logic        adc_ovr_q = 1'b0;
    logic        pps_in = 1'b0;
    logic        word_valid;
    logic [27:0] word;
    logic        fifo_valid;
    logic [27:0] fifo_data;
    logic        fifo_pop;
    logic        overflow;
    logic [31:0] nco_freq;
    logic        sample_valid;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [39:0] sample_count;

    always #(adc_half) clk_adc = ~clk_adc;
    always #(core_half) clk_core = ~clk_core;

    adc_receiver u_receiver (
        .clk        (clk_adc),
        .rst_n      (rst_n),
        .adc_i      (adc_i),
        .adc_q      (adc_q),
        .adc_ovr_i  (adc_ovr_i),
        .adc_ovr_q  (adc_ovr_q),
        .pps_in     (pps_in),
        .epoch_next (1'b0),
        .word_valid (word_valid),
        .word       (word)
    );

    sample_fifo u_fifo (
        .wr_clk   (clk_adc),
        .wr_rst_n (rst_n),
        .wr_en    (word_valid),
        .wr_data  (word),
        .rd_clk   (clk_core),
        .rd_rst_n (rst_n),
        .rd_en    (fifo_pop),
        .rd_valid (fifo_valid),
        .rd_data  (fifo_data),
        .overflow (overflow)
    );

    capture u_capture (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .clock_gate_test   (1'b0),
        .if_rst_n          (rst_n),
        .fifo_valid        (fifo_valid),
        .fifo_data         (fifo_data),
        .fifo_pop          (fifo_pop),
        .nco_freq          (nco_freq),
        .acq_accepting     (1'b0),
        .acq_enabled       (1'b0),
        .acq_busy          (1'b0),
        .mbist_hold        (1'b0),
        .sample_valid      (sample_valid),
        .sample_i          (sample_i),
        .sample_q          (sample_q),
        .sample_count      (sample_count),
        .sample_tx         (),
        .sample_tx_pos     (),
        .sample_pps        (),
        .sample_pps_pos    (),
        .sample_ovr        (),
        .count_now         (),
        .frame_wr_en       (),
        .frame_wr_buffer   (),
        .frame_wr_addr     (),
        .frame_wr_data     (),
        .frame_done        (),
        .frame_done_buffer (),
        .frame_done_tag    (),
        .frame_overrun     (),
        .mbist_dropped     (),
        .writer_idle       ()
    );

    logic [63:0] words [WORDS];
    logic [47:0] samples [SAMPLES];

    int errors = 0;
    int driven = 0;
    int popped = 0;
    int checked = 0;
    int overflows = 0;

    // ADC pins change after each clk_adc edge; word 0 is registered at the
    // first edge after the reset is released
    always @(posedge clk_adc) begin
        logic [63:0] next;
        if (rst_n && driven < WORDS) begin
            driven++;
        end
        #2;
        next      = words[driven < WORDS ? driven : WORDS - 1];
        adc_i     = next[43:32];
        adc_q     = next[55:44];
        adc_ovr_i = next[56];
        adc_ovr_q = next[57];
    end

    // CAPTURE_NCO follows the word at the head of the FIFO
    assign nco_freq = words[popped < WORDS ? popped : WORDS - 1][31:0];

    always @(posedge clk_core) begin
        if (fifo_pop) begin
            popped++;
        end
        if (overflow) begin
            overflows++;
        end
        if (sample_valid && checked < SAMPLES) begin
            if ({sample_i, sample_q} !== samples[checked][31:0] || sample_count !== 40'(checked)) begin
                if (errors < 10) begin
                    $display("ERROR: sample %0d: %h %h count %0d, expected %h", checked, sample_i, sample_q,
                             sample_count, samples[checked][31:0]);
                end
                errors++;
            end
            checked++;
        end
    end

    task automatic run(string name);
        wait (checked == SAMPLES);
        repeat (50) @(posedge clk_core);
        if (overflows != 0) begin
            $display("ERROR: %s: %0d overflows", name, overflows);
            errors++;
        end
        $display("%-24s %0d words, %0d samples, %0d overflows, %0d errors", name, driven, checked, overflows, errors);
    endtask

    task automatic restart();
        rst_n     = 1'b0;
        driven    = 0;
        popped    = 0;
        checked   = 0;
        overflows = 0;
        repeat (10) @(posedge clk_adc);
        #1 rst_n = 1'b1;
    endtask

    initial begin
        $readmemh("tests/cases/capture/words_0.hex", words);
        $readmemh("tests/cases/capture/samples_0.hex", samples);

        restart();
        run("ratio 5.00");

        // Nominal clocks, 6 cycles a word
        adc_half  = 25.0;
        core_half = 25.0 / 6.0;
        restart();
        run("ratio 6.00");

        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $fatal(1, "UNIT FAIL");
        end
    end

    initial begin
        #5ms;
        $fatal(1, "UNIT FAIL: time-out");
    end

endmodule
