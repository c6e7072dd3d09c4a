# ==============================================================================
# eco_sram_enable.tcl : SRAM memory enables held low in scan shift
# ==============================================================================

# ------------------------------------------------------------------------------
# Routed design of the release
# ------------------------------------------------------------------------------

read_db $::env(ECO_INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point in front of a macro pin, clear of the wires that crowd the pin edge
proc channel_point {iterm distance} {
  lassign [pin_center $iterm] x y
  set box [[$iterm getInst] getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    return [list $x [expr {$y - $distance}]]
  }
  return [list $x [expr {$y + $distance}]]
}

# ------------------------------------------------------------------------------
# Memory enables
# ------------------------------------------------------------------------------
# A_MEN of every macro and B_MEN of the two-port banks. The macros face each
# other in pairs of rows across two channels, and a hold net stays inside the
# channel that its pins face, with at most eight loads, the library's fanout
# limit. The upper channel's ten pins therefore take two hold gates.

set max_fanout 8
set macros {}
set enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    foreach port {A B} {
      set iterm [$inst findITerm ${port}_MEN]
      if {$iterm eq "NULL"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 960 "[$inst getName]/${port}_MEN has no net."
      }
      lappend enables $iterm
    }
  }
}
if {[llength $enables] != 16} {
  utl::error FLW 961 "Found [llength $enables] memory enable pins, not 16."
}

# A channel is named by the macro edges on its two sides: a pin's own edge
# and the nearest edge of another row that it faces
set channels [dict create]
foreach iterm $enables {
  set box [[$iterm getInst] getBBox]
  lassign [pin_center $iterm] x y
  set faces_down [expr {$y - [$box yMin] < [$box yMax] - $y}]
  set own_edge [expr {$faces_down ? [$box yMin] : [$box yMax]}]
  set facing_edge NULL
  foreach macro $macros {
    set other [$macro getBBox]
    if {$faces_down && [$other yMax] <= $own_edge
        && ($facing_edge eq "NULL" || [$other yMax] > $facing_edge)} {
      set facing_edge [$other yMax]
    } elseif {!$faces_down && [$other yMin] >= $own_edge
              && ($facing_edge eq "NULL" || [$other yMin] < $facing_edge)} {
      set facing_edge [$other yMin]
    }
  }
  if {$facing_edge eq "NULL"} {
    utl::error FLW 962 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] faces no macro row."
  }
  set channel "[microns [expr {min($own_edge, $facing_edge)}]]-[microns [expr {max($own_edge, $facing_edge)}]]"
  dict lappend channels $channel [list $x $iterm]
}

# West to east in each channel, eight pins to a group
set groups {}
dict for {channel pins} $channels {
  set group {}
  foreach pin [lsort -real -index 0 $pins] {
    if {[llength $group] == $max_fanout} {
      lappend groups [list $channel $group]
      set group {}
    }
    lappend group [lindex $pin 1]
  }
  lappend groups [list $channel $group]
}
utl::info FLW 962 "[dict size $channels] channels, [llength $groups] hold gates."

# ------------------------------------------------------------------------------
# scan_en and test_mode nets
# ------------------------------------------------------------------------------
# Every net that carries the pad's value: the pad's core-side net and the
# nets behind buffers, delay cells and pairs of inverters on it

proc signal_nets {port} {
  set block [ord::get_db_block]
  set pad_net [[$block findBTerm $port] getNet]
  set pending {}
  foreach iterm [$pad_net getITerms] {
    set pad_output [output_iterm [$iterm getInst]]
    if {$pad_output ne "NULL"} {
      lappend pending [list [$pad_output getNet] 0]
    }
  }
  set nets {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {!$inverted} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend pending [list [[output_iterm [$iterm getInst]] getNet] $inverted]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend pending [list [[output_iterm [$iterm getInst]] getNet] [expr {!$inverted}]]
      }
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 963 "No net carries $port."
  }
  return $nets
}

# The net with room for one more load that passes nearest a point
proc nearest_net {nets x y} {
  set best NULL
  set best_distance -1
  foreach net $nets {
    if {[load_count $net] >= $::max_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 964 "No net of [lindex $nets 0] has room for another load."
  }
  return [list $best $best_distance]
}

set scan_enable_nets [signal_nets scan_en]
set test_mode_nets   [signal_nets test_mode]
utl::info FLW 965 "scan_en reaches [llength $scan_enable_nets] nets, test_mode [llength $test_mode_nets]."

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------
# Each enable pin takes its request AND the group's hold net, which is
# NAND(scan_en, test_mode). The names escape the hierarchy separator, as
# every flat name of the database does, or the parasitics of their nets would
# match no pin.

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

global_route -start_incremental

set hold_master [$db findMaster sg13g2_nand2_2]
set gate_master [$db findMaster sg13g2_and2_1]
set new_cells {}
set targets [dict create]

# The address and data wires of a macro drop to its pins within a few microns
# of its edge, and new cells there made the router move them (run 27)
set gate_offset [expr {20 * $dbu}]
set touched_nets {}
set hold_index 0

foreach group $groups {
  lassign $group channel iterms

  # The hold gate sits beside the enable pin nearest all the others
  set best_sum -1
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    set sum 0
    foreach other $iterms {
      lassign [pin_center $other] other_x other_y
      set sum [expr {$sum + abs($x - $other_x) + abs($y - $other_y)}]
    }
    if {$best_sum < 0 || $sum < $best_sum} {
      set best_sum $sum
      set hold_pin $iterm
      lassign [list $x $y] hold_x hold_y
    }
  }

  set hold_name "u_core\\/sram_enable_hold_$hold_index"
  set hold [odb::dbInst_create $block $hold_master "u_core\\/enable_hold_gate_$hold_index"]
  set hold_net [odb::dbNet_create $block $hold_name]
  $hold_net setSigType SIGNAL
  lassign [nearest_net $scan_enable_nets $hold_x $hold_y] scan_enable_net scan_enable_distance
  lassign [nearest_net $test_mode_nets $hold_x $hold_y] test_mode_net test_mode_distance
  [$hold findITerm A] connect $scan_enable_net
  [$hold findITerm B] connect $test_mode_net
  [$hold findITerm Y] connect $hold_net
  lappend new_cells $hold
  dict set targets $hold [channel_point $hold_pin $gate_offset]
  lappend touched_nets $hold_net $scan_enable_net $test_mode_net
  utl::info FLW 966 "[$hold getName] (channel $channel um) at ([microns $hold_x], [microns $hold_y]):\
    scan_en from [$scan_enable_net getName] ([microns $scan_enable_distance] um),\
    test_mode from [$test_mode_net getName] ([microns $test_mode_distance] um)."

  foreach iterm $iterms {
    set macro [[$iterm getInst] getName]
    regsub {\\/(g_macro\.)?u_macro$} $macro {} wrapper
    set port [string tolower [string index [[$iterm getMTerm] getName] 0]]
    set request_net [$iterm getNet]

    set gate [odb::dbInst_create $block $gate_master "$wrapper\\/enable_gate_$port"]
    set enable_net [odb::dbNet_create $block "$wrapper\\/enable_$port"]
    $enable_net setSigType SIGNAL
    [$gate findITerm A] connect $request_net
    [$gate findITerm B] connect $hold_net
    [$gate findITerm X] connect $enable_net
    $iterm disconnect
    $iterm connect $enable_net

    lappend new_cells $gate
    dict set targets $gate [channel_point $iterm $gate_offset]
    lappend touched_nets $request_net $enable_net
  }
  incr hold_index
}
set touched_nets [lsort -unique $touched_nets]

# Supplies of the new cells
global_connect

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Every cell of the release stays where it is. The fill cells make room, and
# only the new cells are placed, each beside the pin that it drives.

remove_fillers

dict for {cell target} $targets {
  $cell setLocation {*}$target
  $cell setPlacementStatus PLACED
}

# A new cell over a neighbour's wire on Metal1 or Metal2, or under its Via1
# or Via2, made the router move that neighbour to reach the new pins (run
# 27). Such wires near the targets are blocked for the placement alone.
set reach  [expr {40 * $dbu}]
set margin [expr {round(0.24 * $dbu)}]
set wiring_blockages {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set box [[$net getWire] getBBox]
  set near 0
  dict for {cell target} $targets {
    lassign $target x y
    if {[$box xMin] <= $x + $reach && [$box xMax] >= $x - $reach
        && [$box yMin] <= $y + $reach && [$box yMax] >= $y - $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2}} {
      continue
    }
    lappend wiring_blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - $margin}] \
                                [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] \
                                [expr {[$shape yMax] + $margin}]]
  }
}
utl::info FLW 970 "[llength $wiring_blockages] wire shapes near the targets blocked for placement."

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $wiring_blockages {
  odb::dbBlockage_destroy $blockage
}

set farthest 0
dict for {cell target} $targets {
  lassign $target target_x target_y
  lassign [$cell getLocation] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  set farthest [expr {max($farthest, $distance)}]
  utl::info FLW 967 "[$cell getName] at ([microns $x], [microns $y]), [microns $distance] um from its target."
}
utl::info FLW 968 "[llength $new_cells] cells placed, the farthest [microns $farthest] um from its target."

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires

foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0

filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_antennas

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]]
      && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
utl::info FLW 969 "ECO added $added cells and rerouted [llength $touched_nets] nets:\
  [join [lmap net $touched_nets {$net getName}] {, }]."

write_db $::env(ECO_OUTPUT)
