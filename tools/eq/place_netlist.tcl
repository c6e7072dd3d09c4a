# ==============================================================================
# place_netlist.tcl : Verilog netlist of the placed database
# ==============================================================================

read_db $::env(PLACE_ODB)
write_verilog $::env(NETLIST_OUT)
