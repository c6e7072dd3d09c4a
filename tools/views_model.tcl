# ==============================================================================
# views_model.tcl : Liberty timing model of the chip in laypnr
# ==============================================================================

# Only this corner's libraries are read, because with several corners loaded
# the model is written with the slow corner's delays
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# laypnr's own extraction takes each pad net for open and keeps nothing, so
# the parasitics are OpenROAD's, read from the final DEF's extraction
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ttm_chip_$::env(VIEW_CORNER) -cell_name ttm_chip $::env(VIEW_MODEL)
