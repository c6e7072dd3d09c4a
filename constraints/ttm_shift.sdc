# ==============================================================================
# ttm_shift.sdc : scan shift of the Kilkeelo-TTM chip
# ==============================================================================

set ttm_mode shift
set constraints_dir [file dirname [info script]]
source $constraints_dir/ttm_clocks.tcl

# ------------------------------------------------------------------------------
# Mode controls
# ------------------------------------------------------------------------------

# The tester holds test_mode high for the whole pattern, and scan_en is timed
# as an input
set_case_analysis 1 [get_ports test_mode]

# The test program loads SCAN_CFG through the TAP before shifting and holds
# it, so the scan-out enable stays 1 and the stat mux passes the chain tails.
set scan_out_enable [get_cells {u_core/u_tap/scan_config[2]*}]
set_case_analysis 1 [get_pins -of_objects $scan_out_enable -filter "direction == output"]

source $constraints_dir/ttm_ports.tcl
source $constraints_dir/ttm_crossings.tcl
