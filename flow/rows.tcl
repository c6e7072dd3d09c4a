# ==============================================================================
# rows.tcl : rows cut around the macros
# ==============================================================================

# The kit has no taps or end caps. A halo keeps cells off the SRAMs' pin edges.
cut_rows -halo_width_x 4 -halo_width_y 4

# ------------------------------------------------------------------------------
# Rows under hard blockages
# ------------------------------------------------------------------------------

# A row wholly under a hard placement blockage holds no cell, but its rails
# would still take routing tracks with their via stacks.
set block [ord::get_db_block]
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [$blockage getBBox]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $blocked {
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
        [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
utl::report "Removed $removed rows under hard blockages."
