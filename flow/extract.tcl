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

write_spef $::env(SPEF_FILE)
