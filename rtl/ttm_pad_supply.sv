// ============================================================================
// ttm_pad_supply.sv : core and I/O supply pad wrapper
// ============================================================================

// Supply pins are joined by the flow's global connections
(* keep *)
module ttm_pad_supply #(
    parameter string KIND = "VDD"
) ();

    if (KIND == "VDD") begin : g_cell
        (* keep *) sg13g2_IOPadVdd u_cell ();
    end else if (KIND == "VSS") begin : g_cell
        (* keep *) sg13g2_IOPadVss u_cell ();
    end else if (KIND == "IOVDD") begin : g_cell
        (* keep *) sg13g2_IOPadIOVdd u_cell ();
    end else begin : g_cell
        (* keep *) sg13g2_IOPadIOVss u_cell ();
    end

endmodule
