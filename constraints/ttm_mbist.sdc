# ==============================================================================
# ttm_mbist.sdc : memory self-test of the Kilkeelo-TTM chip
# ==============================================================================

set ttm_mode mbist
set constraints_dir [file dirname [info script]]
source $constraints_dir/ttm_clocks.tcl

# ------------------------------------------------------------------------------
# Mode controls
# ------------------------------------------------------------------------------

# Test pins are strapped low, and MBIST is started from the TAP
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Every macro on its BIST port for the length of the run
set_case_analysis 1 [get_pins u_core/*/*u_macro/A_BIST_EN]
set_case_analysis 1 [get_pins u_core/*/*u_macro/B_BIST_EN]

source $constraints_dir/ttm_ports.tcl
source $constraints_dir/ttm_crossings.tcl
