# ==============================================================================
# eco_epoch_drop.tcl : epoch on an advance and the MBIST drop flag
# ==============================================================================

# ------------------------------------------------------------------------------
# Routed design of the release and the nets to edit
# ------------------------------------------------------------------------------

read_db $::env(ECO_INPUT)
source $::env(ECO_TARGETS)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "No net $name."
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "No instance $inst_name."
  }
  return [$inst findITerm $pin]
}

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

global_route -start_incremental

set new_cells {}
set targets [dict create]
set touched_nets {}

# A new cell and its net, placed beside the pin that its output drives
proc add_cell {master name net_name anchor} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType SIGNAL
  lappend ::new_cells $inst
  dict set ::targets $inst [[$anchor getInst] getLocation]
  lappend ::touched_nets $net
  return [list $inst $net]
}

# ------------------------------------------------------------------------------
# Epoch of each tracking channel
# ------------------------------------------------------------------------------
# half_chip == 2045 becomes half_chip == 2045 AND code_carry != 0, so that a
# sample that a negative code frequency leaves on P = 0 is no second epoch.
# OAI21 and an inverter make the AND of the wrap with the carry's OR.

foreach target $epoch_targets {
  lassign $target channel wrap_name carry0_name carry1_name loads
  set wrap_net [find_net $wrap_name]
  set carry0   [find_net $carry0_name]
  set carry1   [find_net $carry1_name]
  regsub {code_carry\\\[0\\\]$} $carry0_name {} prefix
  set first_load [find_iterm {*}[lindex $loads 0]]

  lassign [add_cell sg13g2_o21ai_1 "${prefix}wrap_carry_gate" "${prefix}wrap_stalled" $first_load] \
    carry_gate stalled_net
  [$carry_gate findITerm A1] connect $carry0
  [$carry_gate findITerm A2] connect $carry1
  [$carry_gate findITerm B1] connect $wrap_net
  [$carry_gate findITerm Y] connect $stalled_net

  lassign [add_cell sg13g2_inv_1 "${prefix}wrap_advanced_gate" "${prefix}wrap_advanced" $first_load] \
    advanced_gate advanced_net
  [$advanced_gate findITerm A] connect $stalled_net
  [$advanced_gate findITerm Y] connect $advanced_net

  foreach load $loads {
    set iterm [find_iterm {*}$load]
    $iterm disconnect
    $iterm connect $advanced_net
  }
  lappend touched_nets $wrap_net $carry0 $carry1
  utl::info FLW 982 "Channel $channel: [$wrap_net getName] gated by\
    [$carry0 getName] and [$carry1 getName] into [llength $loads] load pins."
}

# ------------------------------------------------------------------------------
# MBIST drop flag
# ------------------------------------------------------------------------------
# The flag's AND with the quiesce request takes (writing AND acq_enable) OR
# acq_busy in place of writing.

lassign $drop_target gate_name gate_pin writing_name enable_name busy_name
set writing_net [find_net $writing_name]
set enable_net  [find_net $enable_name]
set busy_net    [find_net $busy_name]
set flag_pin    [find_iterm $gate_name $gate_pin]
regsub {writing$} $writing_name {} prefix

lassign [add_cell sg13g2_a21o_1 "${prefix}drop_gate" "${prefix}drop_source" $flag_pin] drop_gate source_net
[$drop_gate findITerm A1] connect $writing_net
[$drop_gate findITerm A2] connect $enable_net
[$drop_gate findITerm B1] connect $busy_net
[$drop_gate findITerm X] connect $source_net
$flag_pin disconnect
$flag_pin connect $source_net
lappend touched_nets $writing_net $enable_net $busy_net
utl::info FLW 983 "Drop flag: $gate_name/$gate_pin takes [$source_net getName]."

set touched_nets [lsort -unique $touched_nets]
global_connect

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Every cell of the release stays where it is. The fill cells make room, and
# only the new cells are placed, each beside the cell that it drives. Wires on
# Metal1 and Metal2 near the targets are blocked for the placement alone,
# since a new cell over a neighbour's wire makes the router move that
# neighbour.

remove_fillers

dict for {cell target} $targets {
  $cell setLocation {*}$target
  $cell setPlacementStatus PLACED
}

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
utl::info FLW 984 "[llength $wiring_blockages] wire shapes near the targets blocked for placement."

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
  utl::info FLW 985 "[$cell getName] at ([microns $x], [microns $y]), [microns $distance] um from its target."
}
utl::info FLW 986 "[llength $new_cells] cells placed, the farthest [microns $farthest] um from its target."

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires. The antenna repair is left
# out, since it judges every net by its global route and put jumpers on two
# nets of release 2.2 whose routed wires pass. The routed result must pass the
# antenna check instead.

foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0

filler_placement $::env(FILL_CELLS)
check_placement -verbose
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  utl::error FLW 988 "$antenna_nets nets break the antenna rules after the ECO."
}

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
utl::info FLW 987 "ECO added $added cells and rerouted [llength $touched_nets] nets:\
  [join [lmap net $touched_nets {$net getName}] {, }]."

write_db $::env(ECO_OUTPUT)
