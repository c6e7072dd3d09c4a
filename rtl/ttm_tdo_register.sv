// ============================================================================
// ttm_tdo_register.sv : falling-edge TDO data and enable flops
// ============================================================================

module ttm_tdo_register (
    input  logic tck,
    input  logic rst_n,
    input  logic data_next,
    input  logic enable_next,
    output logic data,
    output logic enable
);

    logic tck_n;

    sg13g2_inv_1 u_clock_inv (
        .A (tck),
        .Y (tck_n)
    );

    sg13g2_dfrbpq_1 u_data (
        .CLK     (tck_n),
        .D       (data_next),
        .RESET_B (rst_n),
        .Q       (data)
    );

    sg13g2_dfrbpq_1 u_enable (
        .CLK     (tck_n),
        .D       (enable_next),
        .RESET_B (rst_n),
        .Q       (enable)
    );

endmodule
