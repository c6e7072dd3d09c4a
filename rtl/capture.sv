// ============================================================================
// capture.sv : ADC words to counted 5 MS/s samples and frames
// ============================================================================

module capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        if_rst_n,
    input  logic        clock_gate_test,
    input  logic        fifo_valid,
    input  logic [27:0] fifo_data,
    output logic        fifo_pop,
    input  logic [31:0] nco_freq,
    input  logic        acq_accepting,
    input  logic        acq_enabled,
    input  logic        mbist_hold,
    output logic        sample_valid,
    output logic [15:0] sample_i,
    output logic [15:0] sample_q,
    output logic [39:0] sample_count,
    output logic        sample_tx,
    output logic [1:0]  sample_tx_pos,
    output logic        sample_pps,
    output logic [1:0]  sample_pps_pos,
    output logic        sample_ovr,
    output logic [39:0] count_now,
    output logic        frame_wr_en,
    output logic        frame_wr_buffer,
    output logic [9:0]  frame_wr_addr,
    output logic [31:0] frame_wr_data,
    output logic        frame_done,
    output logic        frame_done_buffer,
    output logic [39:0] frame_done_tag,
    output logic        frame_overrun,
    output logic        mbist_dropped,
    output logic        writer_idle
);

    // Registers up to the half-band output are reset by the ADC interface
    // reset, which must also be asserted while rst_n is. The sample count,
    // the sample outputs and the frame writer are reset by rst_n alone.

    // ------------------------------------------------------------------------
    // Word pop, one every 5 cycles at most
    // ------------------------------------------------------------------------

    logic [2:0] hold_off;
    logic [1:0] position;
    logic       if_alive;

    assign fifo_pop = fifo_valid & (hold_off == 3'd0);

    always_ff @(posedge clk or negedge if_rst_n) begin
        if (!if_rst_n) begin
            hold_off <= '0;
            position <= '0;
            if_alive <= 1'b0;
        end else begin
            if_alive <= 1'b1;
            if (fifo_pop) begin
                hold_off <= 3'd4;
                position <= position + 2'd1;
            end else if (hold_off != 3'd0) begin
                hold_off <= hold_off - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Flags of a group of four words
    // ------------------------------------------------------------------------

    logic       word_tx;
    logic       word_pps;
    logic       word_ovr;
    logic       group_tx;
    logic [1:0] group_tx_pos;
    logic       group_pps;
    logic [1:0] group_pps_pos;
    logic       group_ovr;
    logic       group_start;
    logic       sum_tx;
    logic [1:0] sum_tx_pos;
    logic       sum_pps;
    logic [1:0] sum_pps_pos;
    logic       sum_ovr;
    logic       done_tx;
    logic [1:0] done_tx_pos;
    logic       done_pps;
    logic [1:0] done_pps_pos;
    logic       done_ovr;

    assign word_pps    = fifo_data[27];
    assign word_tx     = fifo_data[26];
    assign word_ovr    = fifo_data[25] | fifo_data[24];
    assign group_start = position == 2'd0;

    // The first flagged word of a group gives the position
    always_comb begin
        sum_tx      = word_tx;
        sum_tx_pos  = word_tx ? position : 2'd0;
        sum_pps     = word_pps;
        sum_pps_pos = word_pps ? position : 2'd0;
        sum_ovr     = word_ovr;
        if (!group_start) begin
            if (group_tx) begin
                sum_tx     = 1'b1;
                sum_tx_pos = group_tx_pos;
            end
            if (group_pps) begin
                sum_pps     = 1'b1;
                sum_pps_pos = group_pps_pos;
            end
            sum_ovr = word_ovr | group_ovr;
        end
    end

    always_ff @(posedge clk or negedge if_rst_n) begin
        if (!if_rst_n) begin
            group_tx      <= 1'b0;
            group_tx_pos  <= '0;
            group_pps     <= 1'b0;
            group_pps_pos <= '0;
            group_ovr     <= 1'b0;
            done_tx       <= 1'b0;
            done_tx_pos   <= '0;
            done_pps      <= 1'b0;
            done_pps_pos  <= '0;
            done_ovr      <= 1'b0;
        end else if (fifo_pop) begin
            group_tx      <= sum_tx;
            group_tx_pos  <= sum_tx_pos;
            group_pps     <= sum_pps;
            group_pps_pos <= sum_pps_pos;
            group_ovr     <= sum_ovr;
            if (position == 2'd3) begin
                done_tx      <= sum_tx;
                done_tx_pos  <= sum_tx_pos;
                done_pps     <= sum_pps;
                done_pps_pos <= sum_pps_pos;
                done_ovr     <= sum_ovr;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Mixer and decimator
    // ------------------------------------------------------------------------

    logic               mix_valid;
    logic signed [15:0] mix_i;
    logic signed [15:0] mix_q;
    logic               v_valid;
    logic signed [15:0] v_i;
    logic signed [15:0] v_q;

    capture_mixer u_mixer (
        .clk       (clk),
        .rst_n     (if_rst_n),
        .start     (fifo_pop),
        .in_i      (fifo_data[11:0]),
        .in_q      (fifo_data[23:12]),
        .nco_freq  (nco_freq),
        .mix_valid (mix_valid),
        .mix_i     (mix_i),
        .mix_q     (mix_q)
    );

    halfband_filter u_halfband (
        .clk             (clk),
        .rst_n           (if_rst_n),
        .clock_gate_test (clock_gate_test),
        .x_valid         (mix_valid),
        .x_i             (mix_i),
        .x_q             (mix_q),
        .v_valid         (v_valid),
        .v_i             (v_i),
        .v_q             (v_q)
    );

    // ------------------------------------------------------------------------
    // Sample outputs and count
    // ------------------------------------------------------------------------

    logic datapath_alive;
    logic sample_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid   <= 1'b0;
            datapath_alive <= 1'b0;
        end else begin
            sample_valid   <= v_valid;
            datapath_alive <= if_alive;
        end
    end

    ttm_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (v_valid || sample_valid),
        .test_enable (clock_gate_test),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_i       <= '0;
            sample_q       <= '0;
            sample_tx      <= 1'b0;
            sample_tx_pos  <= '0;
            sample_pps     <= 1'b0;
            sample_pps_pos <= '0;
            sample_ovr     <= 1'b0;
            sample_count   <= '0;
        end else begin
            if (v_valid) begin
                sample_i       <= v_i;
                sample_q       <= v_q;
                sample_tx      <= done_tx;
                sample_tx_pos  <= done_tx_pos;
                sample_pps     <= done_pps;
                sample_pps_pos <= done_pps_pos;
                sample_ovr     <= done_ovr;
            end
            if (sample_valid) begin
                sample_count <= sample_count + 40'd1;
            end
        end
    end

    assign count_now = sample_count;

    // ------------------------------------------------------------------------
    // Frame writer
    // ------------------------------------------------------------------------

    frame_writer u_writer (
        .clk               (clk),
        .rst_n             (rst_n),
        .sample_valid      (sample_valid),
        .sample_count      (sample_count),
        .datapath_alive    (datapath_alive),
        .acq_accepting     (acq_accepting),
        .acq_enabled       (acq_enabled),
        .mbist_hold        (mbist_hold),
        .frame_wr_en       (frame_wr_en),
        .frame_wr_buffer   (frame_wr_buffer),
        .frame_done        (frame_done),
        .frame_done_buffer (frame_done_buffer),
        .frame_done_tag    (frame_done_tag),
        .frame_overrun     (frame_overrun),
        .mbist_dropped     (mbist_dropped),
        .writer_idle       (writer_idle)
    );

    assign frame_wr_addr = sample_count[9:0];
    assign frame_wr_data = {sample_i, sample_q};

endmodule
