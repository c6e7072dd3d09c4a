# ==============================================================================
# ttm_flow.sdc : place-and-route constraints of the Kilkeelo-TTM chip
# ==============================================================================

# Functional clocks with the test pins left free, so that repair also sees the
# shift paths: scan hops, scan enables and the hold of paths between clk_core
# and clk_adc, which shift times in phase.
set ttm_mode flow
set constraints_dir [file dirname [info script]]
source $constraints_dir/ttm_clocks.tcl
source $constraints_dir/ttm_ports.tcl
source $constraints_dir/ttm_crossings.tcl
