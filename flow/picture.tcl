# ==============================================================================
# picture.tcl : PNG of a placed or floorplanned DEF
# ==============================================================================
# QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with PICTURE_DEF
# and PICTURE_PNG in the environment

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

# Cells, macros and pads only; the grid would hide the placement
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1 TopVia2
               TopMetal1 TopMetal2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden $::env(PICTURE_PNG)
