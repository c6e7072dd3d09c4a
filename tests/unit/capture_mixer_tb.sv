// ============================================================================
// capture_mixer_tb.sv : NCO mixer against its rotation formula
// ============================================================================

module capture_mixer_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int WORDS = 3000;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               start = 1'b0;
    logic signed [11:0] in_i = '0;
    logic signed [11:0] in_q = '0;
    logic [31:0]        nco_freq = '0;
    logic               mix_valid;
    logic signed [15:0] mix_i;
    logic signed [15:0] mix_q;

    always #4.1667 clk = !clk;

    capture_mixer dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .in_i      (in_i),
        .in_q      (in_q),
        .nco_freq  (nco_freq),
        .mix_valid (mix_valid),
        .mix_i     (mix_i),
        .mix_q     (mix_q)
    );

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    int sine [65];

    function automatic int sat16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return int'(value);
    endfunction

    // Expected words in the order of their starts
    int          expect_i [WORDS];
    int          expect_q [WORDS];
    int          issued   = 0;
    int          received = 0;
    int          errors   = 0;
    int          changes_at_start = 0;
    logic [31:0] phase    = '0;

    task automatic expect_word(input int word, input int i, input int q, input logic [31:0] step);
        logic [7:0] angle;
        logic [5:0] index;
        int         sin_value;
        int         cos_value;

        angle = phase[31:24];
        index = angle[5:0];
        case (angle[7:6])
            2'd0: begin sin_value =  sine[index];      cos_value =  sine[64 - index]; end
            2'd1: begin sin_value =  sine[64 - index]; cos_value = -sine[index];      end
            2'd2: begin sin_value = -sine[index];      cos_value = -sine[64 - index]; end
            default: begin sin_value = -sine[64 - index]; cos_value = sine[index];    end
        endcase
        expect_i[word] = sat16((longint'(i) * cos_value + longint'(q) * sin_value + 128) >>> 8);
        expect_q[word] = sat16((longint'(q) * cos_value - longint'(i) * sin_value + 128) >>> 8);
        phase = phase + step;
    endtask

    always @(posedge clk) begin
        if (mix_valid) begin
            if (received >= issued) begin
                $display("FAIL output %0d with no word started", received);
                errors++;
            end else if (int'(mix_i) != expect_i[received] || int'(mix_q) != expect_q[received]) begin
                if (errors < 10) begin
                    $display("FAIL word %0d: %0d %0d, expected %0d %0d", received, mix_i, mix_q,
                             expect_i[received], expect_q[received]);
                end
                errors++;
            end
            received++;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Words start 6 to 9 cycles apart. The step changes every few words, at
    // any cycle of the gap, the start cycle included: a word takes the step
    // that is present in its start cycle.
    initial begin
        int          gap;
        int          change_at;
        logic [31:0] next_freq;

        for (int k = 0; k <= 64; k++) begin
            sine[k] = int'($floor(2047.0 * $sin(2.0 * 3.141592653589793 * k / 256.0) + 0.5));
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        for (int word = 0; word < WORDS; word++) begin
            gap       = 6 + $urandom_range(3);
            change_at = ($urandom_range(3) == 0) ? $urandom_range(gap - 1) : -1;
            next_freq = $urandom();
            if (word % 500 == 499) begin
                next_freq = '0;
            end
            for (int cycle = 0; cycle < gap; cycle++) begin
                if (cycle == change_at) begin
                    nco_freq = next_freq;
                    changes_at_start += (cycle == 0) ? 1 : 0;
                end
                if (cycle == 0) begin
                    start = 1'b1;
                    in_i  = 12'($urandom());
                    in_q  = 12'($urandom());
                    if (word % 97 == 0) begin
                        in_i = -12'sd2048;
                        in_q = (word % 2 == 0) ? -12'sd2048 : 12'sd2047;
                    end
                    expect_word(issued, int'(in_i), int'(in_q), nco_freq);
                    issued++;
                end else begin
                    start = 1'b0;
                end
                @(negedge clk);
            end
        end
        start = 1'b0;
        repeat (20) @(negedge clk);

        if (received != issued) begin
            $display("FAIL %0d outputs for %0d words", received, issued);
            errors++;
        end
        if (changes_at_start == 0) begin
            $display("FAIL no step change fell in a start cycle");
            errors++;
        end
        $display("%0d words, %0d step changes in a start cycle", issued, changes_at_start);
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL");
            $fatal(1, "%0d checks failed", errors);
        end
    end

endmodule
