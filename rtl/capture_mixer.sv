// ============================================================================
// capture_mixer.sv : NCO mixer with one shared multiplier
// ============================================================================

module capture_mixer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [11:0] in_i,
    input  logic signed [11:0] in_q,
    input  logic [31:0]        nco_freq,
    output logic               mix_valid,
    output logic signed [15:0] mix_i,
    output logic signed [15:0] mix_q
);

    logic [31:0]        phase;
    logic [31:0]        word_freq;
    logic [1:0]         quadrant;
    logic [6:0]         index_up;
    logic [6:0]         index_down;
    logic [11:0]        table_up;
    logic [11:0]        table_down;
    logic signed [11:0] word_i;
    logic signed [11:0] word_q;
    logic [10:0]        sin_mag;
    logic [10:0]        cos_mag;
    logic               sin_neg;
    logic               cos_neg;
    logic [7:1]         step;
    logic signed [11:0] mul_a;
    logic [10:0]        mul_b;
    logic signed [17:0] partial_low;
    logic signed [16:0] partial_high;
    logic               partial_neg;
    logic               partial_first;
    logic signed [23:0] product;
    logic               product_neg;
    logic               product_first;
    logic signed [24:0] acc;
    logic signed [24:0] acc_base;
    logic signed [24:0] acc_term;
    logic signed [15:0] acc_sat;

    // ------------------------------------------------------------------------
    // Phase and quarter-wave lookup
    // ------------------------------------------------------------------------

    assign quadrant   = phase[31:30];
    assign index_up   = {1'b0, phase[29:24]};
    assign index_down = 7'd64 - index_up;

    sine_table u_table_up (
        .index (index_up),
        .value (table_up)
    );

    sine_table u_table_down (
        .index (index_down),
        .value (table_down)
    );

    // The phase advances in the cycle after the word, with the frequency
    // taken with it. Quadrant signs are applied by the accumulator, so the
    // multiplier sees magnitudes of at most 2047.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (step[1]) begin
            phase <= phase + word_freq;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_freq <= '0;
            word_i    <= '0;
            word_q    <= '0;
            sin_mag   <= '0;
            cos_mag   <= '0;
            sin_neg   <= 1'b0;
            cos_neg   <= 1'b0;
        end else if (start) begin
            word_freq <= nco_freq;
            word_i    <= in_i;
            word_q    <= in_q;
            sin_mag   <= quadrant[0] ? table_down[10:0] : table_up[10:0];
            cos_mag   <= quadrant[0] ? table_up[10:0] : table_down[10:0];
            sin_neg   <= quadrant[1];
            cos_neg   <= quadrant[1] ^ quadrant[0];
        end
    end

    // ------------------------------------------------------------------------
    // Products: i*cos, q*sin, q*cos, i*sin in steps 1 to 4, two stages each
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else begin
            step <= {step[6:1], start};
        end
    end

    assign mul_a = (step[1] | step[4]) ? word_i : word_q;
    assign mul_b = (step[1] | step[3]) ? cos_mag : sin_mag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_low   <= '0;
            partial_high  <= '0;
            partial_neg   <= 1'b0;
            partial_first <= 1'b0;
            product       <= '0;
            product_neg   <= 1'b0;
            product_first <= 1'b0;
        end else begin
            partial_low   <= mul_a * $signed({1'b0, mul_b[5:0]});
            partial_high  <= mul_a * $signed({1'b0, mul_b[10:6]});
            partial_neg   <= (step[1] | step[3]) ? cos_neg : (sin_neg ^ step[4]);
            partial_first <= step[1] | step[3];
            product       <= (24'(partial_high) <<< 6) + 24'(partial_low);
            product_neg   <= partial_neg;
            product_first <= partial_first;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate with rounding: mi in steps 3 and 4, mq in steps 5 and 6;
    // the accumulator is read only in steps 5 and 7
    // ------------------------------------------------------------------------

    assign acc_base = product_first ? 25'sd128 : acc;
    assign acc_term = 25'(product) ^ {25{product_neg}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc   <= '0;
            mix_i <= '0;
        end else begin
            acc <= acc_base + acc_term + 25'(product_neg);
            if (step[5]) begin
                mix_i <= acc_sat;
            end
        end
    end

    always_comb begin
        if (acc[24] != acc[23]) begin
            acc_sat = acc[24] ? 16'sh8000 : 16'sh7fff;
        end else begin
            acc_sat = acc[23:8];
        end
    end

    assign mix_valid = step[7];
    assign mix_q     = acc_sat;

endmodule
