# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placement, lockup latches
# ==============================================================================

set block    [ord::get_db_block]
set db       [ord::get_db]
set hook_dir [file dirname [info script]]
set work_dir [file dirname $::env(SCAN_CHAINS)]
file mkdir $work_dir

# Chain heads are the ADC pads' core-side nets, chain K on scan_in bit K.
# The scan inputs share those pads and are timed on clk_adc, so a chain whose
# first flop runs on clk_core starts with a lockup latch.
set head_pads {
  pad_adc_i_0 pad_adc_i_1 pad_adc_i_2 pad_adc_i_3
  pad_adc_q_0 pad_adc_q_1 pad_adc_q_2 pad_adc_q_3
}
set head_clock pad_clk_adc

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                             [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The pad and polarity that clock a net, through buffers, inverters and
# clock gates
proc clock_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return unclocked
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [lindex [split [plain_name $inst] /] 0][expr {$inverted ? "~" : ""}]
    } elseif {[string match sg13g2_*gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return unclocked
    }
  }
  return unclocked
}

# A pin joins a new net. Kept cells are opened for it, and a tie left
# without loads goes with its net.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      foreach other [$old getITerms] {
        set tie [$other getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]] && ![$tie isDoNotTouch]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
}

proc output_net {inst name} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $keep
  }
  return $net
}

# ------------------------------------------------------------------------------
# Flops, heads and tails
# ------------------------------------------------------------------------------

set cells_file [file join $work_dir scan_cells.txt]
set cells [open $cells_file w]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set name [$inst getName]
  set flop($name) $inst
  set clock($name) [clock_of [[$inst findITerm CLK] getNet]]
  if {![string match pad_clk_* $clock($name)]} {
    utl::error FLW 951 "Scan flop [plain_name $inst] is clocked by $clock($name)."
  }
  puts $cells "flop $name [centre $inst] $clock($name)"
  incr flop_count
}

set chain 0
foreach pad $head_pads {
  set pad_cell [$block findInst "$pad\\/u_cell"]
  if {$pad_cell eq "NULL"} {
    utl::error FLW 952 "No pad cell $pad/u_cell for scan chain $chain."
  }
  set head_net($chain) [[$pad_cell findITerm p2c] getNet]
  set tail($chain) [$block findInst "u_core\\/u_scan_tail_$chain"]
  if {$tail($chain) eq "NULL"} {
    utl::error FLW 953 "No scan tail buffer u_core/u_scan_tail_$chain."
  }
  puts $cells "head $chain [centre $pad_cell] $head_clock"
  puts $cells "tail $chain [centre $tail($chain)]"
  incr chain
}
close $cells

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

set order_file [file join $work_dir scan_order.txt]
utl::report [exec python3 $hook_dir/scan_order.py $cells_file $order_file]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# A head latch runs on the branch that clocks most of the head clock's flops
foreach name [array names clock] {
  if {$clock($name) eq $head_clock} {
    set branch [[[$flop($name) findITerm CLK] getNet] getName]
    incr branch_flops($branch)
  }
}
set head_clock_net ""
foreach branch [array names branch_flops] {
  if {$head_clock_net eq "" || $branch_flops($branch) > $branch_flops([$head_clock_net getName])} {
    set head_clock_net [$block findNet $branch]
  }
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set report [open $::env(SCAN_CHAINS) w]
puts $report "# chain length lockups head tail"

set order [open $order_file]
set stitched 0
while {[gets $order line] >= 0} {
  # Names keep their escapes, so the line is split, not read as a list
  set names [lassign [split [string trim $line] " "] chain]
  set net     $head_net($chain)
  set lockups 0
  set last    ""
  foreach name $names {
    set inst $flop($name)

    # A lockup latch where the clock changes holds the last bit through the
    # low phase of the launching clock. It starts on the flop it feeds, in
    # that flop's region if it has one, since legalization would move it out
    # of a region it does not belong to.
    if {$last eq ""} {
      set launch_clock $head_clock
      set launch_net   $head_clock_net
    } else {
      set launch_clock $clock([$last getName])
      set launch_net   [[$last findITerm CLK] getNet]
    }
    if {$clock($name) ne $launch_clock} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
      set tie   [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$lockups]
      set high  [odb::dbNet_create $block scan_lockup_high_${chain}_$lockups]
      set held  [odb::dbNet_create $block scan_lockup_q_${chain}_$lockups]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect $launch_net
      [$latch findITerm Q] connect $held
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] addInst $cell
        }
      }
      set net $held
      incr lockups
    }

    reconnect [$inst findITerm SCD] $net
    set net  [output_net $inst scan_q_$stitched]
    set last $inst
    incr stitched
  }
  reconnect [$tail($chain) findITerm A] $net
  puts $report [format "%d %d %d %s %s" $chain [llength $names] $lockups \
    [plain_name $flop([lindex $names 0])] [plain_name $last]]
}
close $order
close $report

global_connect

if {$stitched != $flop_count} {
  utl::error FLW 954 "Stitched $stitched of $flop_count scan flops."
}
utl::report "Scan chains: $stitched flops on [array size head_net] chains, report in $::env(SCAN_CHAINS)."
