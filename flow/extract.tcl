# ==============================================================================
# extract.tcl : parasitics of the routed chip as SPEF
# ==============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's rules hold one process model, at index 0
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

# RC corners scale the capacitance of the one model
if {[info exists ::env(RC_CAP_FACTOR)]} {
  adjust_rc -cc_factor $::env(RC_CAP_FACTOR) -gndc_factor $::env(RC_CAP_FACTOR)
}

write_spef $::env(SPEF_FILE)
