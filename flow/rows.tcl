# ==============================================================================
# rows.tcl : rows cut around the macros
# ==============================================================================

# The kit has no taps or end caps. A halo keeps cells off the SRAMs' pin edges.
cut_rows -halo_width_x 4 -halo_width_y 4
