# ==============================================================================
# ttm_jtag.sdc : TAP test-data registers of the Kilkeelo-TTM chip
# ==============================================================================

set ttm_mode jtag
set constraints_dir [file dirname [info script]]
source $constraints_dir/ttm_clocks.tcl

# ------------------------------------------------------------------------------
# Mode controls
# ------------------------------------------------------------------------------

# Test pins are strapped low, and the TAP's registers reach clk_core freely
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ttm_ports.tcl
source $constraints_dir/ttm_crossings.tcl
