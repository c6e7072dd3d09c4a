// ============================================================================
// ttm_sync.sv : two-flop synchronizer
// ============================================================================

module ttm_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage1_q;

    sg13g2_dfrbpq_1 u_stage1 (
        .CLK     (clk),
        .D       (d),
        .RESET_B (rst_n),
        .Q       (stage1_q)
    );

    sg13g2_dfrbpq_1 u_stage2 (
        .CLK     (clk),
        .D       (stage1_q),
        .RESET_B (rst_n),
        .Q       (q)
    );

endmodule
