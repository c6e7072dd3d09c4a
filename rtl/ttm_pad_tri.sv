// ============================================================================
// ttm_pad_tri.sv : 16 mA tri-state output pad wrapper
// ============================================================================

module ttm_pad_tri (
    output wire  pad,
    input  logic core,
    input  logic enable
);

    sg13g2_IOPadTriOut16mA u_cell (
        .pad    (pad),
        .c2p    (core),
        .c2p_en (enable)
    );

endmodule
