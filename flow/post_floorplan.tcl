# ==============================================================================
# post_floorplan.tcl : notch and scan flops after the floorplan
# ==============================================================================

set hook_dir [file dirname [info script]]
source $hook_dir/notch.tcl
source $hook_dir/scan_swap.tcl
