// ============================================================================
// frame_writer_tb.sv : frame hand-over, overrun, skip, MBIST and ADC reset
// ============================================================================

module frame_writer_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int FRAMES = 12;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        if_rst_n = 1'b0;
    logic        fifo_valid = 1'b0;
    logic [27:0] fifo_data = '0;
    logic        fifo_pop;
    logic        acq_accepting = 1'b0;
    logic        acq_enabled = 1'b0;
    logic        mbist_hold = 1'b0;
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
        .nco_freq          (32'h0123_4567),
        .acq_accepting     (acq_accepting),
        .acq_enabled       (acq_enabled),
        .mbist_hold        (mbist_hold),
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

    // ------------------------------------------------------------------------
    // Plan per frame
    // ------------------------------------------------------------------------

    // Acquisition state at each frame end, and the buffer each frame uses
    bit accepting_plan [FRAMES] = '{1, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    bit enabled_plan   [FRAMES] = '{1, 1, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    bit buffer_plan    [FRAMES] = '{0, 1, 1, 1, 0, 0, 1, 1, 0, 0, 0, 1};

    // Frames handed over: f0, f3, f5, f7 and f10
    int done_frames [5] = '{0, 3, 5, 7, 10};

    // Samples from cut to resume are not written (MBIST, ADC reset, MBIST)
    longint cut [3] = '{-1, -1, -1};
    longint resume [3] = '{5120, 7168, 10240};

    int errors = 0;
    int writes = 0;
    int dones = 0;
    int overruns = 0;
    int drops = 0;
    int frame_writes [FRAMES];
    bit [1:0] hold_seen = 2'b00;

    function automatic bit write_expected(longint n);
        for (int k = 0; k < 3; k++) begin
            if (cut[k] >= 0 && n >= cut[k] && n < resume[k]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus: one word every cycle it is asked for
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        fifo_valid <= if_rst_n;
        fifo_data  <= 28'($urandom);
        if (count_now[39:10] < FRAMES) begin
            acq_accepting <= accepting_plan[count_now[39:10]];
            acq_enabled   <= enabled_plan[count_now[39:10]];
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        longint n;
        int     f;
        n = longint'(sample_count);
        f = int'(n / 1024);
        if (frame_wr_en !== (sample_valid && write_expected(n))) begin
            if (errors < 20) begin
                $display("ERROR: sample %0d: write %b, valid %b", n, frame_wr_en, sample_valid);
            end
            errors++;
        end
        if (frame_wr_en) begin
            writes++;
            frame_writes[f]++;
            if (frame_wr_addr !== 10'(n) || frame_wr_data !== {sample_i, sample_q}
                || frame_wr_buffer !== buffer_plan[f]) begin
                $display("ERROR: sample %0d written at %0d, buffer %0d", n, frame_wr_addr, frame_wr_buffer);
                errors++;
            end
        end
        if (frame_done) begin
            if (dones >= 5 || frame_done_tag !== 40'(done_frames[dones] * 1024)
                || frame_done_buffer !== buffer_plan[done_frames[dones]]) begin
                $display("ERROR: hand-over %0d: tag %0d, buffer %0d", dones, frame_done_tag, frame_done_buffer);
                errors++;
            end
            if (frame_writes[frame_done_tag / 1024] != 1024) begin
                $display("ERROR: frame %0d handed over with %0d writes", frame_done_tag / 1024,
                         frame_writes[frame_done_tag / 1024]);
                errors++;
            end
            dones++;
        end
        if (frame_overrun) begin
            if (count_now != 40'(2 * 1024)) begin
                $display("ERROR: overrun at count %0d", count_now);
                errors++;
            end
            overruns++;
        end
        if (mbist_dropped) begin
            drops++;
        end
        if (hold_seen[1] && !writer_idle) begin
            $display("ERROR: writer busy under the MBIST hold");
            errors++;
        end
        hold_seen <= mbist_hold ? {hold_seen[0], 1'b1} : 2'b00;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic wait_count(longint n);
        wait (longint'(count_now) >= n);
        @(negedge clk);
    endtask

    task automatic hold_for(int cycles, int index);
        @(negedge clk);
        cut[index] = longint'(count_now) + (sample_valid ? 1 : 0);
        mbist_hold = 1'b1;
        repeat (cycles) @(negedge clk);
        mbist_hold = 1'b0;
    endtask

    initial begin
        repeat (3) @(posedge clk);
        rst_n    <= 1'b1;
        if_rst_n <= 1'b1;

        // MBIST hold inside frame 4
        wait_count(4 * 1024 + 300);
        hold_for(500, 0);

        // ADC interface reset inside frame 6
        wait_count(6 * 1024 + 200);
        cut[1]   = longint'(count_now);
        if_rst_n = 1'b0;
        repeat (12) @(negedge clk);
        if_rst_n = 1'b1;

        // MBIST hold from frame 8 across the start of frame 9
        wait_count(9 * 1024 - 3);
        hold_for(200, 2);

        wait_count(11 * 1024 + 2);
        repeat (30) @(posedge clk);

        if (dones != 5 || overruns != 1 || drops != 2) begin
            $display("ERROR: %0d hand-overs, %0d overruns, %0d drops; expected 5, 1 and 2", dones, overruns, drops);
            errors++;
        end
        for (int f = 0; f < FRAMES; f++) begin
            $display("frame %2d  writes %4d", f, frame_writes[f]);
        end
        $display("%0d writes, %0d hand-overs, %0d overruns, %0d drops, %0d errors",
                 writes, dones, overruns, drops, errors);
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
