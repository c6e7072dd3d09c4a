// ============================================================================
// timestamp_tb.sv : record order, overflow and read register cases
// ============================================================================

`timescale 1ns / 1ps

module tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4 clk = !clk;

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------

    logic        epoch_valid = 1'b0;
    logic [1:0]  epoch_channel = '0;
    logic [39:0] epoch_count = '0;
    logic [15:0] epoch_fraction = '0;
    logic [1:0]  epoch_lock = '0;
    logic        pps_valid = 1'b0;
    logic [39:0] pps_count = '0;
    logic [15:0] pps_fraction = '0;
    logic        sample_valid = 1'b0;
    logic        sample_tx = 1'b0;
    logic [1:0]  sample_tx_pos = '0;
    logic [39:0] sample_count = '0;
    logic        read_lo = 1'b0;
    logic [63:0] record;
    logic        record_valid;
    logic        overflow;

    timestamp #(
        .CHANNELS (3)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .epoch_valid     (epoch_valid),
        .epoch_channel   (epoch_channel),
        .epoch_count     (epoch_count),
        .epoch_fraction  (epoch_fraction),
        .epoch_lock      (epoch_lock),
        .pps_valid       (pps_valid),
        .pps_count       (pps_count),
        .pps_fraction    (pps_fraction),
        .sample_valid    (sample_valid),
        .sample_tx       (sample_tx),
        .sample_tx_pos   (sample_tx_pos),
        .sample_count    (sample_count),
        .read_lo         (read_lo),
        .record          (record),
        .record_valid    (record_valid),
        .overflow        (overflow)
    );

    int errors = 0;
    int overflow_pulses = 0;

    always @(posedge clk) begin
        if (rst_n && overflow) begin
            overflow_pulses++;
        end
    end

    // ------------------------------------------------------------------------
    // Record words as the host sees them
    // ------------------------------------------------------------------------

    function automatic logic [63:0] epoch_word(int channel, int lock, longint count, int fraction);
        return {2'd0, 2'(channel), 2'(lock), 1'b1, 1'b0, 40'(count), 16'(fraction)};
    endfunction

    function automatic logic [63:0] pps_word(longint count, int fraction);
        return {2'd1, 2'd0, 2'd0, 1'b1, 1'b0, 40'(count), 16'(fraction)};
    endfunction

    function automatic logic [63:0] tx_word(longint count, int position);
        return {2'd2, 2'd0, 2'd0, 1'b1, 1'b0, 40'(count), 16'(position * 8192)};
    endfunction

    // Inputs change after the falling edge; one call covers one cycle
    task automatic drive(logic epoch, int channel, longint count, int fraction,
                         logic pps, logic tx, logic read);
        epoch_valid    = epoch;
        epoch_channel  = 2'(channel);
        epoch_lock     = 2'(channel + 1);
        epoch_count    = 40'(count);
        epoch_fraction = 16'(fraction);
        pps_valid      = pps;
        pps_count      = 40'(count + 1);
        pps_fraction   = 16'h4000;
        sample_valid   = tx;
        sample_tx      = tx;
        sample_tx_pos  = 2'd3;
        sample_count   = 40'(count + 2);
        read_lo        = read;
        @(negedge clk);
        epoch_valid  = 1'b0;
        pps_valid    = 1'b0;
        sample_valid = 1'b0;
        sample_tx    = 1'b0;
        read_lo      = 1'b0;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic read_expect(logic [63:0] expected, string what);
        drive(1'b0, 0, 0, 0, 1'b0, 1'b0, 1'b1);
        if (record !== expected) begin
            $display("FAIL %s: record %016h, expected %016h", what, record, expected);
            errors++;
        end
    endtask

    task automatic check(logic condition, string what);
        if (!condition) begin
            $display("FAIL %s", what);
            errors++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    initial begin
        // Registers behind closed clock gates reset on the falling edge alone
        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        idle(2);
        check(record === 64'd0 && !record_valid, "reset state");

        // Three sources in one cycle, a fourth record one cycle later
        drive(1'b1, 1, 64'h12_3456_789a, 16'h1234, 1'b1, 1'b1, 1'b0);
        drive(1'b1, 2, 64'h00_0000_0100, 16'h7fff, 1'b0, 1'b0, 1'b0);
        idle(4);
        check(record_valid, "record_valid after pushes");
        read_expect(epoch_word(1, 2, 64'h12_3456_789a, 16'h1234), "order: epoch first");
        read_expect(pps_word(64'h12_3456_789b, 16'h4000), "order: 1PPS second");
        read_expect(tx_word(64'h12_3456_789c, 3), "order: transmit third");
        read_expect(epoch_word(2, 3, 64'h00_0000_0100, 16'h7fff), "order: later epoch last");
        check(!record_valid, "empty after four reads");
        read_expect(64'd0, "read of an empty FIFO");

        // Seventeen records: the last is dropped and flagged
        overflow_pulses = 0;
        for (int k = 0; k < 17; k++) begin
            drive(1'b1, 0, 1000 + k, k, 1'b0, 1'b0, 1'b0);
        end
        idle(3);
        check(overflow_pulses == 1, "one overflow pulse for the seventeenth record");
        for (int k = 0; k < 16; k++) begin
            read_expect(epoch_word(0, 1, 1000 + k, k), "full FIFO read-out");
        end
        check(!record_valid, "seventeenth record dropped");

        // A full FIFO accepts a push in the cycle of a pop
        overflow_pulses = 0;
        for (int k = 0; k < 16; k++) begin
            drive(1'b1, 3, 2000 + k, 0, 1'b0, 1'b0, 1'b0);
        end
        idle(2);
        drive(1'b1, 3, 2016, 5, 1'b0, 1'b0, 1'b0);
        drive(1'b0, 0, 0, 0, 1'b0, 1'b0, 1'b1);
        check(record === epoch_word(3, 0, 2000, 0), "pop in the push cycle returns the head");
        idle(2);
        check(overflow_pulses == 0, "no overflow when a pop meets the push");
        for (int k = 1; k <= 16; k++) begin
            read_expect(epoch_word(3, 0, 2000 + k, (k == 16) ? 5 : 0), "push with pop at full");
        end
        check(!record_valid, "empty after the full read-out");

        // Push in the cycle of a read of an empty FIFO: the read gets zero
        drive(1'b1, 1, 3000, 7, 1'b0, 1'b0, 1'b0);
        drive(1'b0, 0, 0, 0, 1'b0, 1'b0, 1'b1);
        check(record === 64'd0, "read of the empty FIFO while the push lands");
        idle(1);
        check(record_valid, "pushed record stays after an empty read");
        read_expect(epoch_word(1, 2, 3000, 7), "record pushed during an empty read");

        // Push in the cycle of a read of a non-empty FIFO
        drive(1'b0, 0, 0, 0, 1'b1, 1'b0, 1'b0);
        idle(2);
        drive(1'b1, 2, 4000, 9, 1'b0, 1'b0, 1'b0);
        drive(1'b0, 0, 0, 0, 1'b0, 1'b0, 1'b1);
        check(record === pps_word(1, 16'h4000), "read with a push in the same cycle");
        idle(1);
        read_expect(epoch_word(2, 3, 4000, 9), "record pushed during a read");

        // A record pushed between the two host reads stays at the head
        drive(1'b0, 0, 5000, 0, 1'b0, 1'b1, 1'b0);
        idle(2);
        read_expect(tx_word(5002, 3), "first read");
        drive(1'b1, 0, 6000, 11, 1'b0, 1'b0, 1'b0);
        idle(3);
        check(record === tx_word(5002, 3), "read register holds between the reads");
        check(record_valid, "new record waits at the head");
        read_expect(epoch_word(0, 1, 6000, 11), "next read returns the new record");
        check(!record_valid, "empty at the end");

        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL");
            $fatal(1, "%0d checks failed", errors);
        end
    end

endmodule
