// ============================================================================
// frame_writer_tb.sv : frame hand-over, overrun, skip, MBIST and ADC reset
// ============================================================================

module frame_writer_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int FRAMES = 15;
    localparam int HOLDS  = 5;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        if_rst_n = 1'b0;
    logic        fifo_valid = 1'b0;
    logic [27:0] fifo_data = '0;
    logic        fifo_pop;
    logic        acq_accepting = 1'b0;
    logic        acq_enabled = 1'b0;
    logic        acq_busy = 1'b0;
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
        .acq_busy          (acq_busy),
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
    bit accepting_plan [FRAMES] = '{1, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1};
    bit enabled_plan   [FRAMES] = '{1, 1, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1};
    bit buffer_plan    [FRAMES] = '{0, 1, 1, 1, 0, 0, 1, 1, 0, 0, 0, 1, 1, 1, 1};

    // Frames handed over: f0, f3, f5, f7 and f10
    int done_frames [5] = '{0, 3, 5, 7, 10};

    // Samples from cut to resume are not written (MBIST, ADC reset, MBIST,
    // ADC reset, then three MBIST holds)
    longint cut [7] = '{-1, -1, -1, -1, -1, -1, -1};
    longint resume [7] = '{5120, 7168, 10240, 12288, 12288, 13312, 14336};

    // Dropped-frame pulses expected from each MBIST hold
    int hold_pulses [HOLDS] = '{1, 1, 1, 0, 1};
    int hold_drops  [HOLDS];
    int hold_count = 0;

    // Acquisition time is cut to well under a frame to fit the plan above
    localparam int ACQ_CYCLES = 4000;

    int errors = 0;
    int writes = 0;
    int dones = 0;
    int overruns = 0;
    int drops = 0;
    int frame_writes [FRAMES];
    bit [1:0] hold_seen = 2'b00;

    function automatic bit write_expected(longint n);
        for (int k = 0; k < 7; k++) begin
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
    // Acquisition busy with a handed-over frame
    // ------------------------------------------------------------------------

    // Busy is cleared at the first edge that sees the hold, as acquisition
    // abandons its frame on a quiesce request
    int acq_left = 0;

    always @(posedge clk) begin
        if (mbist_hold) begin
            acq_busy <= 1'b0;
            acq_left <= 0;
        end else if (frame_done) begin
            acq_busy <= 1'b1;
            acq_left <= ACQ_CYCLES;
        end else if (acq_left > 1) begin
            acq_left <= acq_left - 1;
        end else begin
            acq_busy <= 1'b0;
            acq_left <= 0;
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
            if (acq_busy) begin
                $display("ERROR: frame %0d handed over while acquisition is busy", frame_done_tag / 1024);
                errors++;
            end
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

    // Pulses are counted from the rise of the hold to two cycles after its fall
    task automatic hold_for(int cycles, int index);
        int drops_before;
        @(negedge clk);
        cut[index]   = longint'(count_now) + (sample_valid ? 1 : 0);
        drops_before = drops;
        mbist_hold   = 1'b1;
        repeat (cycles) @(negedge clk);
        mbist_hold = 1'b0;
        repeat (3) @(negedge clk);
        hold_drops[hold_count] = drops - drops_before;
        if (hold_drops[hold_count] != hold_pulses[hold_count]) begin
            $display("ERROR: hold %0d at count %0d gave %0d drop pulses, expected %0d",
                     hold_count, cut[index], hold_drops[hold_count], hold_pulses[hold_count]);
            errors++;
        end
        hold_count++;
    endtask

    task automatic expect_state(string name, bit busy, bit idle, bit enabled);
        if (acq_busy !== busy || writer_idle !== idle || acq_enabled !== enabled) begin
            $display("ERROR: %s set-up: busy %b, writer idle %b, enabled %b", name,
                     acq_busy, writer_idle, acq_enabled);
            errors++;
        end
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

        // Acquisition busy with f10 while an ADC reset keeps the writer out of
        // frame 11
        wait_count(11 * 1024 + 100);
        cut[3]   = longint'(count_now);
        if_rst_n = 1'b0;
        repeat (12) @(negedge clk);
        if_rst_n = 1'b1;
        wait_count(11 * 1024 + 150);
        expect_state("busy acquisition, idle writer", 1'b1, 1'b1, 1'b1);
        hold_for(300, 4);

        // Acquisition disabled, writer inside frame 12
        wait_count(12 * 1024 + 300);
        expect_state("disabled acquisition", 1'b0, 1'b0, 1'b0);
        hold_for(200, 5);

        // Acquisition enabled and idle, writer inside frame 13
        wait_count(13 * 1024 + 300);
        expect_state("idle acquisition", 1'b0, 1'b0, 1'b1);
        hold_for(200, 6);

        wait_count(14 * 1024 + 2);
        repeat (30) @(posedge clk);

        if (dones != 5 || overruns != 1 || drops != 4 || hold_count != HOLDS) begin
            $display("ERROR: %0d hand-overs, %0d overruns, %0d drops, %0d holds; expected 5, 1, 4 and %0d",
                     dones, overruns, drops, hold_count, HOLDS);
            errors++;
        end
        for (int f = 0; f < FRAMES; f++) begin
            $display("frame %2d  writes %4d", f, frame_writes[f]);
        end
        for (int h = 0; h < hold_count; h++) begin
            $display("hold %0d  drop pulses %0d, expected %0d", h, hold_drops[h], hold_pulses[h]);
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
