# ==============================================================================
# post_place.tcl : setup repair after detailed placement, placed DEF
# ==============================================================================

# Placement leaves small drivers on long wires wherever the slew limit still
# holds, which costs up to a nanosecond on such paths; setup repair sizes and
# buffers them before the tree is built. A second round takes up the ends
# that the first leaves, such as recovery at the far end of a reset tree
# that placement buffered as a chain.
estimate_parasitics -placement
repair_timing -setup
repair_timing -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
utl::info FLW 941 "Placement violations after repair: [check_placement -verbose]."

file mkdir [file dirname $::env(PLACED_DEF)]
write_def $::env(PLACED_DEF)
