// ============================================================================
// halfband_filter.sv : two half-band decimators, 20 to 5 MS/s
// ============================================================================

module halfband_filter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clock_gate_test,
    input  logic               x_valid,
    input  logic signed [15:0] x_i,
    input  logic signed [15:0] x_q,
    output logic               v_valid,
    output logic signed [15:0] v_i,
    output logic signed [15:0] v_q
);

    // Each stage handles I in one cycle and Q in the next, so every
    // pipeline register holds I and then Q.

    // ------------------------------------------------------------------------
    // First stage: h1 = [-1, 0, 9, 16, 9, 0, -1]
    // ------------------------------------------------------------------------

    logic               x_odd;
    logic [3:0][15:0]   x_odd_i;
    logic [3:0][15:0]   x_odd_q;
    logic [1:0][15:0]   x_even_i;
    logic [1:0][15:0]   x_even_q;
    logic [4:1]         first_step;
    logic signed [15:0] tap_outer_new;
    logic signed [15:0] tap_outer_old;
    logic signed [15:0] tap_inner_new;
    logic signed [15:0] tap_inner_old;
    logic signed [15:0] tap_centre;
    logic signed [16:0] outer_sum;
    logic signed [16:0] inner_sum;
    logic signed [15:0] centre;
    logic signed [21:0] first_total;
    logic signed [16:0] first_sum;
    logic signed [15:0] first_sat;
    logic signed [15:0] u_i_held;
    logic               u_valid;
    logic signed [15:0] u_i;
    logic signed [15:0] u_q;

    // Odd samples x[2m+1], x[2m-1], x[2m-3], x[2m-5]; even x[2m], x[2m-2]
    logic first_odd_clk;
    logic first_even_clk;

    ttm_clock_gate u_first_odd_gate (
        .clk         (clk),
        .enable      (x_valid && x_odd),
        .test_enable (clock_gate_test),
        .gated_clk   (first_odd_clk)
    );

    ttm_clock_gate u_first_even_gate (
        .clk         (clk),
        .enable      (x_valid && !x_odd),
        .test_enable (clock_gate_test),
        .gated_clk   (first_even_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_odd <= 1'b0;
        end else if (x_valid) begin
            x_odd <= ~x_odd;
        end
    end

    always_ff @(posedge first_odd_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_odd_i <= '0;
            x_odd_q <= '0;
        end else if (x_valid && x_odd) begin
            x_odd_i <= {x_odd_i[2:0], x_i};
            x_odd_q <= {x_odd_q[2:0], x_q};
        end
    end

    always_ff @(posedge first_even_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_even_i <= '0;
            x_even_q <= '0;
        end else if (x_valid && !x_odd) begin
            x_even_i <= {x_even_i[0], x_i};
            x_even_q <= {x_even_q[0], x_q};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_step <= '0;
        end else begin
            first_step <= {first_step[3:1], x_valid & x_odd};
        end
    end

    assign tap_outer_new = first_step[2] ? x_odd_q[0] : x_odd_i[0];
    assign tap_outer_old = first_step[2] ? x_odd_q[3] : x_odd_i[3];
    assign tap_inner_new = first_step[2] ? x_odd_q[1] : x_odd_i[1];
    assign tap_inner_old = first_step[2] ? x_odd_q[2] : x_odd_i[2];
    assign tap_centre    = first_step[2] ? x_even_q[1] : x_even_i[1];

    assign first_total = (22'(inner_sum) <<< 3) + 22'(inner_sum) - 22'(outer_sum)
                       + (22'(centre) <<< 4) + 22'sd16;

    // Pre-add in steps 1 (I) and 2 (Q), sum in steps 2 and 3. These
    // registers load in every cycle and are read only in those steps.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outer_sum <= '0;
            inner_sum <= '0;
            centre    <= '0;
            first_sum <= '0;
        end else begin
            outer_sum <= 17'(tap_outer_new) + 17'(tap_outer_old);
            inner_sum <= 17'(tap_inner_new) + 17'(tap_inner_old);
            centre    <= tap_centre;
            first_sum <= first_total[21:5];
        end
    end

    always_comb begin
        if (first_sum[16] != first_sum[15]) begin
            first_sat = first_sum[16] ? 16'sh8000 : 16'sh7fff;
        end else begin
            first_sat = first_sum[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_i_held <= '0;
        end else if (first_step[3]) begin
            u_i_held <= first_sat;
        end
    end

    assign u_valid = first_step[4];
    assign u_i     = u_i_held;
    assign u_q     = first_sat;

    // ------------------------------------------------------------------------
    // Second stage: h2 = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]
    // ------------------------------------------------------------------------

    logic               u_odd;
    logic [5:0][15:0]   u_odd_i;
    logic [5:0][15:0]   u_odd_q;
    logic [2:0][15:0]   u_even_i;
    logic [2:0][15:0]   u_even_q;
    logic [5:0][15:0]   u_odd_sel;
    logic [15:0]        u_centre_sel;
    logic [5:1]         second_step;
    logic signed [16:0] pair_edge;
    logic signed [16:0] pair_mid;
    logic signed [16:0] pair_near;
    logic signed [15:0] u_centre;
    logic signed [21:0] part_outer;
    logic signed [25:0] part_inner;
    logic signed [25:0] second_total;
    logic signed [16:0] second_sum;
    logic signed [15:0] second_sat;
    logic signed [15:0] v_i_held;

    // Odd samples u[2n+1] .. u[2n-9]; even u[2n], u[2n-2], u[2n-4]
    logic second_odd_clk;
    logic second_even_clk;

    ttm_clock_gate u_second_odd_gate (
        .clk         (clk),
        .enable      (u_valid && u_odd),
        .test_enable (clock_gate_test),
        .gated_clk   (second_odd_clk)
    );

    ttm_clock_gate u_second_even_gate (
        .clk         (clk),
        .enable      (u_valid && !u_odd),
        .test_enable (clock_gate_test),
        .gated_clk   (second_even_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_odd <= 1'b0;
        end else if (u_valid) begin
            u_odd <= ~u_odd;
        end
    end

    always_ff @(posedge second_odd_clk or negedge rst_n) begin
        if (!rst_n) begin
            u_odd_i <= '0;
            u_odd_q <= '0;
        end else if (u_valid && u_odd) begin
            u_odd_i <= {u_odd_i[4:0], u_i};
            u_odd_q <= {u_odd_q[4:0], u_q};
        end
    end

    always_ff @(posedge second_even_clk or negedge rst_n) begin
        if (!rst_n) begin
            u_even_i <= '0;
            u_even_q <= '0;
        end else if (u_valid && !u_odd) begin
            u_even_i <= {u_even_i[1:0], u_i};
            u_even_q <= {u_even_q[1:0], u_q};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_step <= '0;
        end else begin
            second_step <= {second_step[4:1], u_valid & u_odd};
        end
    end

    assign u_odd_sel    = second_step[2] ? u_odd_q : u_odd_i;
    assign u_centre_sel = second_step[2] ? u_even_q[2] : u_even_i[2];

    assign second_total = 26'(part_outer) + part_inner;

    // Pre-add in steps 1 (I) and 2 (Q), products in 2 and 3, sum in 3 and 4,
    // again with registers that load in every cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_edge  <= '0;
            pair_mid   <= '0;
            pair_near  <= '0;
            u_centre   <= '0;
            part_outer <= '0;
            part_inner <= '0;
            second_sum <= '0;
        end else begin
            pair_edge  <= 17'($signed(u_odd_sel[0])) + 17'($signed(u_odd_sel[5]));
            pair_mid   <= 17'($signed(u_odd_sel[1])) + 17'($signed(u_odd_sel[4]));
            pair_near  <= 17'($signed(u_odd_sel[2])) + 17'($signed(u_odd_sel[3]));
            u_centre   <= u_centre_sel;
            part_outer <= 22'sd3 * 22'(pair_edge) - 22'sd25 * 22'(pair_mid);
            part_inner <= 26'sd150 * 26'(pair_near) + (26'(u_centre) <<< 8) + 26'sd256;
            second_sum <= second_total[25:9];
        end
    end

    always_comb begin
        if (second_sum[16] != second_sum[15]) begin
            second_sat = second_sum[16] ? 16'sh8000 : 16'sh7fff;
        end else begin
            second_sat = second_sum[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v_i_held <= '0;
        end else if (second_step[4]) begin
            v_i_held <= second_sat;
        end
    end

    assign v_valid = second_step[5];
    assign v_i     = v_i_held;
    assign v_q     = second_sat;

endmodule
