// ============================================================================
// ttm_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module ttm_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1_q;
    logic stage2_q;

    // Asserts at once, releases on the second edge
    sg13g2_dfrbpq_1 u_stage1 (
        .CLK     (clk),
        .D       (1'b1),
        .RESET_B (rst_n_in),
        .Q       (stage1_q)
    );

    sg13g2_dfrbpq_1 u_stage2 (
        .CLK     (clk),
        .D       (stage1_q),
        .RESET_B (rst_n_in),
        .Q       (stage2_q)
    );

    // In scan modes the pin drives the reset directly. A kit mux keeps the
    // bypass one cell, so that the raw reset reaches no register in function.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2_q),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
