# ==============================================================================
# views_sdc.tcl : one mode's constraints, flattened on the layout
# ==============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_sdc -digits 4 $::env(VIEW_MODE_SDC)
