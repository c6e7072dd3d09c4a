# ==============================================================================
# views_abstract.tcl : abstract LEF of the routed chip in laypnr
# ==============================================================================

read_db $::env(FINAL_ODB)

# Every layer is closed over the die, because the chip is joined only at its
# bond pads
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
