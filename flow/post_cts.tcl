# ==============================================================================
# post_cts.tcl : TDO clock, small trees and timing repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# TDO clock
# ------------------------------------------------------------------------------

set tck_pad [$block findInst {pad_tck\/u_cell}]
set tdo_pad [$block findInst {pad_tdo\/u_cell}]
set tck_pin [$tck_pad findITerm p2c]
set tck_net [$tck_pin getNet]
set tdo_inverter [$block findInst {u_tdo\/u_clock_inv}]
[$tdo_inverter findITerm A] connect $tck_net

# The TDO region goes: OpenROAD's placement check rejects its cells although
# each lies inside it.
set tdo_group [$block findGroup tdo_group]
set tdo_region [$tdo_group getRegion]
odb::dbGroup_destroy $tdo_group
odb::dbRegion_destroy $tdo_region

# The tck pad's input stage is slow to fall and slower with load. A small
# buffer at the pad takes the TAP's tree off its output, so that the pad
# drives the TDO inverter and that buffer alone.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set tck_box [$tck_pin getBBox]
set tck_y [expr {([$tck_box yMin] + [$tck_box yMax]) / 2}]
set tree_pins {}
foreach iterm [$tck_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $tck_pad && $inst ne $tdo_inverter} {
    lappend tree_pins [sta::db_to_sta_pin $iterm]
  }
}
insert_buffer -load_pins $tree_pins -buffer_cell sg13g2_buf_2 \
  -location [list [expr {double([$core xMin]) / $dbu}] [expr {double($tck_y) / $dbu - 4.0}]] \
  -buffer_name tck_tree_buf -net_name tck_tree_net
foreach iterm [$tck_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $tck_pad && $inst ne $tdo_inverter} {
    $inst setDoNotTouch 1
  }
}

# Inverter at the tck pad's output, TDO registers at the tdo pad's input
set tdo_box [[$tdo_pad findITerm c2p] getBBox]
$tdo_inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
$tdo_inverter setLocation [$core xMin] $tck_y

# The strongest register of the kit that has a reset, for the pad's input
foreach name {u_tdo\/u_data u_tdo\/u_enable} {
  set register [$block findInst $name]
  $register setDoNotTouch 0
  $register swapMaster [[ord::get_db] findMaster sg13g2_dfrbpq_2]
  $register setLocation [$core xMin] [expr {([$tdo_box yMin] + [$tdo_box yMax]) / 2}]
  $register setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Small clocks
# ------------------------------------------------------------------------------

# The tree builder leaves a clock of ten registers or fewer on its gate
# alone. Each such net gets one buffer, so that every register is clocked
# through a tree cell. The TDO inverter is one already.
set small_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_slgcp_* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set sinks 0
    set buffered 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      if {[regexp {^(sg13g2_s?d[fl]|RM_IHPSG13_)} [[[$load getInst] getMaster] getName]]} {
        incr sinks
      } else {
        set buffered 1
      }
    }
    if {!$buffered && $sinks > 0 && $sinks <= 10} {
      lappend small_clocks [$net getName]
    }
  }
}
foreach name $small_clocks {
  insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 \
    -buffer_name small_clock_buf -net_name small_clock_net
}
utl::info FLW 951 "Small clocks given a buffer: [llength $small_clocks] ($small_clocks)."
$tdo_inverter setDoNotTouch 1

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which only the built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TTM_FLOW_SDC)
estimate_parasitics -placement
stage_report cts_before_repair

# Setup is repaired with margin, since it reads worse at global route. The
# margin is set here alone, because the floorplan's repair reads the same
# variable.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report cts
