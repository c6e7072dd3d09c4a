# ==============================================================================
# ttm_capture.sdc : at-speed scan capture of the Kilkeelo-TTM chip
# ==============================================================================

set ttm_mode capture
set constraints_dir [file dirname [info script]]
source $constraints_dir/ttm_clocks.tcl

# ------------------------------------------------------------------------------
# Mode controls
# ------------------------------------------------------------------------------

# Capture cycles: test_mode high, scan_en low between the shift loads
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ttm_ports.tcl
source $constraints_dir/ttm_crossings.tcl
