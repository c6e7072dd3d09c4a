# ==============================================================================
# route_picture.tcl : routed layout and congestion map as PNG
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [lsort [glob $sram_dir/RM_IHPSG13_*P_*x32_c2_bm_bist.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal routing above the cells; the top straps would hide it
set hidden {}
foreach layer {TopMetal1 TopMetal2 TopVia1 TopVia2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden $::env(ROUTED_PNG)

# Congestion of a fresh global route with the flow's layer capacities
source [file join [file dirname [info script]] pre_route.tcl]
global_route -allow_congestion
gui::set_heatmap Routing rebuild
set layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4
               TopVia1 TopVia2} {
  lappend layers -display_option [list Layers/$layer false]
}
lappend layers -display_option [list "Heat Maps/Routing Congestion" true]
save_image -width 1600 {*}$layers $::env(CONGESTION_PNG)
