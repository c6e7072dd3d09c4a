# ==============================================================================
# post_cts.tcl : TDO clock, small trees and timing repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# TDO clock
# ------------------------------------------------------------------------------

set tck_pad [$block findInst {pad_tck\/u_cell}]
set tck_net [[$tck_pad findITerm p2c] getNet]
set tdo_inverter [$block findInst {u_tdo\/u_clock_inv}]
[$tdo_inverter findITerm A] connect $tck_net

# The tck pad's input stage is slow to fall and slower with load, so the
# inverter sits at the tck pad and drives the wire to the TDO registers.
# It leaves the TDO region for that, and the region goes: OpenROAD's
# placement check rejects its cells although each lies inside it.
set tdo_group [$block findGroup tdo_group]
set tdo_region [$tdo_group getRegion]
odb::dbGroup_destroy $tdo_group
odb::dbRegion_destroy $tdo_region

set pad_box [$tck_pad getBBox]
set core    [$block getCoreArea]
$tdo_inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
$tdo_inverter setLocation [$core xMin] [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

# Stronger TDO registers, for the 30 mA pad's input
foreach name {u_tdo\/u_data u_tdo\/u_enable} {
  set register [$block findInst $name]
  $register setDoNotTouch 0
  $register swapMaster [[ord::get_db] findMaster sg13g2_dfrbpq_2]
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
