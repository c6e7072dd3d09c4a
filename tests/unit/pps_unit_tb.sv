// ============================================================================
// pps_unit_tb.sv : 1PPS records and the pps_out window across its wrap
// ============================================================================

module pps_unit_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int PERIOD  = 5_000_000;
    localparam int WIDTH   = 500_000;
    localparam int PHASE   = 4_800_000;
    localparam int SAMPLES = PERIOD + 310_000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        sample_valid = 1'b0;
    logic        sample_pps = 1'b0;
    logic [1:0]  sample_pps_pos = '0;
    logic [39:0] sample_count = '0;
    logic        pps_valid;
    logic [39:0] pps_count;
    logic [15:0] pps_fraction;
    logic        pps_out;

    always #4 clk = ~clk;

    pps_unit dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .sample_valid   (sample_valid),
        .sample_pps     (sample_pps),
        .sample_pps_pos (sample_pps_pos),
        .sample_count   (sample_count),
        .pps_out_phase  (23'(PHASE)),
        .pps_valid      (pps_valid),
        .pps_count      (pps_count),
        .pps_fraction   (pps_fraction),
        .pps_out        (pps_out)
    );

    int errors = 0;
    int records = 0;
    int rises = 0;
    int falls = 0;
    bit pps_out_before = 1'b0;

    // A sample every 4 cycles and a flag on every 100,003rd. The record is
    // read in the cycle of its sample, pps_out in the cycle after.
    int  n = 0;
    int  step = 0;
    bit  running = 1'b0;
    bit  finished = 1'b0;

    always @(posedge clk) begin
        if (running && !finished) begin
            step <= (step + 1) % 4;
            if (step == 0) begin
                sample_valid   <= 1'b1;
                sample_count   <= 40'(n);
                sample_pps     <= (n % 100_003) == 17;
                sample_pps_pos <= 2'(n / 100_003);
            end else begin
                sample_valid <= 1'b0;
                sample_pps   <= 1'b0;
            end
            if (step == 1) begin
                if (pps_valid !== ((n % 100_003) == 17)
                    || (pps_valid && (pps_count !== 40'(n) || int'(pps_fraction) != ((n / 100_003) % 4) * 8192))) begin
                    $display("ERROR: sample %0d: record %b %0d %0d", n, pps_valid, pps_count, pps_fraction);
                    errors++;
                end
                if (pps_valid) begin
                    records++;
                end
            end
            if (step == 2) begin
                if (pps_out !== ((n + PERIOD - PHASE) % PERIOD < WIDTH)) begin
                    if (errors < 20) begin
                        $display("ERROR: sample %0d: pps_out %b", n, pps_out);
                    end
                    errors++;
                end
                if (pps_out && !pps_out_before) begin
                    rises++;
                end
                if (!pps_out && pps_out_before) begin
                    falls++;
                end
                pps_out_before <= pps_out;
                n <= n + 1;
                if (n == SAMPLES - 1) begin
                    finished <= 1'b1;
                end
            end
        end
    end

    initial begin
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
        running <= 1'b1;
        wait (finished);
        repeat (4) @(posedge clk);
        if (rises != 2 || falls != 2 || records != (SAMPLES - 18) / 100_003 + 1) begin
            $display("ERROR: %0d rises, %0d falls, %0d records", rises, falls, records);
            errors++;
        end
        $display("%0d samples, %0d records, %0d rises, %0d falls, %0d errors", SAMPLES, records, rises, falls, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $fatal(1, "UNIT FAIL");
        end
    end

endmodule
