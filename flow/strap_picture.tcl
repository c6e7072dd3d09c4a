# ==============================================================================
# strap_picture.tcl : supply straps of one north and one south pad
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

# Only the top layers, where ring, straps and the pads' supply buses lie
set shown {TopMetal1 TopMetal2 TopVia2}
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $shown} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}

# The VDD and VSS pads side by side on each edge, with the ring below them
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach {side out} [list n $::env(NORTH_PNG) s $::env(SOUTH_PNG)] {
  set boxes {}
  foreach name [list pad_vdd_${side}0 pad_vss_${side}0] {
    set inst [$block findInst "$name\\/g_cell.u_cell"]
    if {$inst eq "NULL"} {
      utl::error FLW 975 "No pad $name."
    }
    lappend boxes [$inst getBBox]
  }
  set x0 [expr {min([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin]) / double($dbu) - 20}]
  set x1 [expr {max([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax]) / double($dbu) + 20}]
  if {$side eq "n"} {
    set y0 [expr {[[$block getCoreArea] yMax] / double($dbu) - 20}]
    set y1 [expr {[[lindex $boxes 0] yMax] / double($dbu)}]
  } else {
    set y0 [expr {[[lindex $boxes 0] yMin] / double($dbu)}]
    set y1 [expr {[[$block getCoreArea] yMin] / double($dbu) + 20}]
  }
  save_image -area [list $x0 $y0 $x1 $y1] -width 900 {*}$options $out
}
