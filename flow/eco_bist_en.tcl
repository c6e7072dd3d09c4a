# ==============================================================================
# eco_bist_en.tcl : SRAM BIST select held low in test mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Routed design of the release
# ------------------------------------------------------------------------------

read_db $::env(ECO_INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]

# Scaled to microns for the messages
proc microns {dbu} {
  return [format %.2f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc is_bist_select {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK"
                && [regexp {^[AB]_BIST_EN$} [[$iterm getMTerm] getName]]}]
}

# ------------------------------------------------------------------------------
# BIST select tree
# ------------------------------------------------------------------------------
# The MBIST controller's bist_en register feeds its own logic, the next scan
# cell and one repeater tree that reaches the BIST_EN pins of every macro.
# The gate goes in front of that tree's first repeater, and any other load
# on the first repeater's output moves back to the register's net.

set register_net [$block findNet u_core/u_mbist/bist_en]
if {$register_net eq "NULL"} {
  utl::error FLW 980 "No net u_core/u_mbist/bist_en in the routed design."
}

set tree_root NULL
foreach iterm [$register_net getITerms] {
  if {![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
    if {$tree_root ne "NULL"} {
      utl::error FLW 981 "bist_en drives more than one repeater."
    }
    set tree_root [$iterm getInst]
  }
}
if {$tree_root eq "NULL"} {
  utl::error FLW 982 "bist_en drives no repeater."
}
if {[is_inverter $tree_root]} {
  utl::error FLW 983 "The first repeater of bist_en is an inverter."
}

# Walks the tree below a net; only the root's output may carry other loads
set side_loads {}
set select_pins 0
proc walk_tree {net depth} {
  global side_loads select_pins
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_bist_select $iterm]} {
      incr select_pins
    } elseif {[is_repeater $inst]} {
      walk_tree [[output_iterm $inst] getNet] [expr {$depth + 1}]
    } elseif {$depth == 0} {
      lappend side_loads $iterm
    } else {
      utl::error FLW 984 "[$inst getName] loads the BIST select tree below its first repeater."
    }
  }
}
set root_net [[output_iterm $tree_root] getNet]
walk_tree $root_net 0

set macro_selects 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[is_bist_select $iterm]} {
      incr macro_selects
    }
  }
}
if {$select_pins != $macro_selects} {
  utl::error FLW 985 "The tree reaches $select_pins of the $macro_selects BIST_EN pins."
}
utl::info FLW 986 "[$tree_root getName] roots the tree to $select_pins BIST_EN pins,\
  with [llength $side_loads] other loads on its output."

# ------------------------------------------------------------------------------
# test_mode
# ------------------------------------------------------------------------------
# The gate takes test_mode from the net of its buffer tree, without an
# inversion on the way, that passes nearest the tree's root.

set root_x [lindex [$tree_root getLocation] 0]
set root_y [lindex [$tree_root getLocation] 1]

set pad_net [[$block findBTerm test_mode] getNet]
set mode_nets {}
foreach iterm [$pad_net getITerms] {
  set pad_output [output_iterm [$iterm getInst]]
  if {$pad_output ne "NULL"} {
    lappend mode_nets [$pad_output getNet]
  }
}
set test_mode_net NULL
set best_distance -1
while {[llength $mode_nets] > 0} {
  set net [lindex $mode_nets 0]
  set mode_nets [lrange $mode_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set test_mode_net $net
    }
    if {![$iterm isOutputSignal] && [is_repeater $inst] && ![is_inverter $inst]} {
      lappend mode_nets [[output_iterm $inst] getNet]
    }
  }
}
utl::info FLW 987 "test_mode is taken from [$test_mode_net getName], [microns $best_distance] um from the root."

# ------------------------------------------------------------------------------
# Gate
# ------------------------------------------------------------------------------
# Y = B_N & !A, so the select follows bist_en only while test_mode is low.
# The names escape the hierarchy separator, as every flat name of the
# database does, or the parasitics of its nets would not be found.

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

global_route -start_incremental

set gate_master [$db findMaster sg13g2_nor2b_1]
set gate [odb::dbInst_create $block $gate_master {u_core\/sram_bist_en_gate}]
set gated_net [odb::dbNet_create $block {u_core\/sram_bist_en}]
$gated_net setSigType SIGNAL

[$gate findITerm A] connect $test_mode_net
[$gate findITerm B_N] connect $register_net
[$gate findITerm Y] connect $gated_net

set root_input [$tree_root findITerm A]
$root_input disconnect
$root_input connect $gated_net

foreach iterm $side_loads {
  $iterm disconnect
  $iterm connect $register_net
}

set touched_nets [list $register_net $gated_net $root_net $test_mode_net]

# Supplies of the new cell
global_connect

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Every cell of the release stays where it is. The fill cells in a small
# window at the root make room, and only the gate is placed.

set window [expr {20 * [$block getDbUnitsPerMicron]}]
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $root_x) <= $window && abs($y - $root_y) <= $window} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
utl::info FLW 988 "$removed_fill fill cells removed around the root."

$gate setLocation $root_x $root_y
$gate setPlacementStatus PLACED

set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [$gate getLocation] gate_x gate_y
utl::info FLW 989 "Gate placed at ([microns $gate_x], [microns $gate_y])."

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
utl::info FLW 990 "ECO added $added cells and rerouted [llength $touched_nets] nets:\
  [join [lmap net $touched_nets {$net getName}] {, }]."

write_db $::env(ECO_OUTPUT)
