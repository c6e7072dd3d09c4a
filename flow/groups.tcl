# ==============================================================================
# groups.tcl : placement regions for logic tied to its pads
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# An inclusive region: its members stay inside, and global placement keeps
# most other cells out of it
proc make_group {name box patterns} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block ${name}_region]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_group]

  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set plain [string map {\\/ /} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::report [format "Region %s: %d cells in (%.1f %.1f) - (%.1f %.1f)" $name $members \
    {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

# Region, pad it sits beside and the instances it holds. Each region is a
# square at the core's edge, centred on its pad.
set pad_groups {
  tdo {pad_tdo 40 {u_tdo/*}}
}

foreach {name spec} $pad_groups {
  lassign $spec wrapper size patterns
  set pad_inst ""
  foreach inst [$block getInsts] {
    set path [split [string map {\\/ /} [$inst getName]] /]
    if {[lindex $path 0] eq $wrapper && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set pad_inst $inst
    }
  }
  if {$pad_inst eq ""} {
    utl::error FLW 931 "No pad cell under $wrapper."
  }

  set pad_box  [$pad_inst getBBox]
  set half     [expr {round($size * $dbu / 2)}]
  set centre_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set centre_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  if {[$pad_box xMax] <= [$core xMin]} {
    set box [list [$core xMin] [expr {$centre_y - $half}] \
                  [expr {[$core xMin] + 2 * $half}] [expr {$centre_y + $half}]]
  } elseif {[$pad_box xMin] >= [$core xMax]} {
    set box [list [expr {[$core xMax] - 2 * $half}] [expr {$centre_y - $half}] \
                  [$core xMax] [expr {$centre_y + $half}]]
  } elseif {[$pad_box yMax] <= [$core yMin]} {
    set box [list [expr {$centre_x - $half}] [$core yMin] \
                  [expr {$centre_x + $half}] [expr {[$core yMin] + 2 * $half}]]
  } else {
    set box [list [expr {$centre_x - $half}] [expr {[$core yMax] - 2 * $half}] \
                  [expr {$centre_x + $half}] [$core yMax]]
  }
  make_group $name $box $patterns
}

# ------------------------------------------------------------------------------
# clk_adc logic
# ------------------------------------------------------------------------------

# The clk_adc units stay at the east end above the notch, below channel 2
# (the top of row D), beside the ADC and modulator pads. Reaching into
# channel 2, the region pushed the frame banks' read registers across row C.
# It also keeps the scan chains to one lockup latch each.
lassign $::env(CORE_AREA) core_x0 core_y0
lassign $::env(CORE_NOTCH) notch_x1 notch_y1 notch_x2 notch_y2
set adc_box [list [expr {round(($core_x0 + $notch_x1) * $dbu)}] [expr {round(($core_y0 + $notch_y2) * $dbu)}] \
                  [$core xMax] 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {u_core\\/code_bank*} [$inst getName]]} {
    lset adc_box 3 [expr {max([lindex $adc_box 3], [[$inst getBBox] yMax])}]
  }
}
make_group adc $adc_box {
  u_core/u_adc_receiver/* u_core/u_sample_fifo/* u_core/u_tx/*
  u_core/u_adc_reset_sync/* u_core/u_adc_if_reset_sync/* u_core/u_adc_root_gate/*
}
