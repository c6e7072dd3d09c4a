# ==============================================================================
# ttm_func.sdc : functional mode of the Kilkeelo-TTM chip
# ==============================================================================

set ttm_mode func
set constraints_dir [file dirname [info script]]
source $constraints_dir/ttm_clocks.tcl

# ------------------------------------------------------------------------------
# Mode controls
# ------------------------------------------------------------------------------

# Test pins are strapped low on the board in normal operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Macros stay on their functional ports, since only an MBIST run raises BIST_EN
set_case_analysis 0 [get_pins u_core/*/*u_macro/A_BIST_EN]
set_case_analysis 0 [get_pins u_core/*/*u_macro/B_BIST_EN]

source $constraints_dir/ttm_ports.tcl
source $constraints_dir/ttm_crossings.tcl
