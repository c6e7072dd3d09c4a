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

source $constraints_dir/ttm_ports.tcl
source $constraints_dir/ttm_crossings.tcl
