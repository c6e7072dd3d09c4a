// ============================================================================
// bondpad_70x70.v : empty model of the bond pad for netlist runs
// ============================================================================

// The kit has no Verilog view of the bond pad, which the final netlist may
// list beside each signal pad
module bondpad_70x70 (pad);
    inout pad;
endmodule
