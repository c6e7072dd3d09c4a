# ==============================================================================
# write_placed_def.tcl : DEF of the placed design
# ==============================================================================

file mkdir [file dirname $::env(PLACED_DEF)]
write_def $::env(PLACED_DEF)
