// ============================================================================
// ttm_pad_out.sv : 16 mA output pad wrapper
// ============================================================================

module ttm_pad_out (
    output logic pad,
    input  logic core
);

    sg13g2_IOPadOut16mA u_cell (
        .pad (pad),
        .c2p (core)
    );

endmodule
