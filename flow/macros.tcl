# ==============================================================================
# macros.tcl : SRAM rows A to D of the core
# ==============================================================================

# Rows from north to south. R0 rows face their pins south, MX rows north, and
# each row lines its macros up on the pin side. The space above a row is the
# channel or gap between it and the row before; row A lies on the core's edge.
# A row starts a given distance from the core's west edge, or is centred
# under another row. Row B is 1826 um long, which leaves the corridors
# between the channels 174 um in all: 110 um west, the rest east. The west
# corridor is the wider, since the code banks and most of the traffic
# between the channels lie on that side.
#
# Neighbours in a row keep macro_space apart. The kit's SRAMs draw Metal3 and
# NWell up to their side edges, and the one-port ones Metal1 0.06 um from
# them. Abutted, two different masters merge their Metal3 edge strips into
# slivers (M3.a, M3.b), and two one-port macros leave 0.12 um between their
# Metal1 shapes (M1.b). 1.92 um is four Metal2 pitches, above the 1.8 um
# PWell width between NWells (NW.b1), so every pin keeps its offset to the
# vertical tracks (row C, centred, moves by half of it).
set macro_rows {
  A {R0 0   {work_bank0 work_bank1 twiddle_bank0}                    {west 0}}
  B {MX 400 {work_bank2 work_bank3 twiddle_bank1}                    {west 110}}
  C {R0 20  {frame0_bank0 frame0_bank1 frame1_bank0 frame1_bank1}    {under B}}
  D {MX 250 {code_bank0 code_bank1}                                  {west 0}}
}
set macro_masters {
  work_bank    RM_IHPSG13_2P_256x32_c2_bm_bist
  twiddle_bank RM_IHPSG13_1P_256x32_c2_bm_bist
  frame        RM_IHPSG13_1P_512x32_c2_bm_bist
  code_bank    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set corridor_min 100.0
set macro_space  1.92

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The plan counts from the core box as given, not from the rows snapped into it
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1

# ------------------------------------------------------------------------------
# Macros by name and master
# ------------------------------------------------------------------------------

# Each SRAM wrapper u_core/NAME holds one macro, whatever its inner path
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set path [split [string map {\\/ /} [$inst getName]] /]
  if {[llength $path] < 3 || [lindex $path 0] ne "u_core"} {
    utl::error FLW 913 "Macro [$inst getName] lies outside an SRAM wrapper."
  }
  set wrapper_macro([lindex $path 1]) $inst
}

set placed_count 0
foreach {row spec} $macro_rows {
  foreach name [lindex $spec 2] {
    if {![info exists wrapper_macro($name)]} {
      utl::error FLW 911 "u_core/$name holds no macro."
    }
    set inst $wrapper_macro($name)
    set expected ""
    foreach {prefix master} $macro_masters {
      if {[string match ${prefix}* $name]} { set expected $master }
    }
    if {[[$inst getMaster] getName] ne $expected} {
      utl::error FLW 912 "u_core/$name holds [[$inst getMaster] getName], not $expected."
    }
    set macro_inst($name) $inst
    incr placed_count
  }
}
if {$placed_count != [array size wrapper_macro]} {
  utl::error FLW 914 "[array size wrapper_macro] macros, of which $placed_count have a row."
}

# Database units on the manufacturing grid
proc on_grid {microns} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($microns * $dbu / $grid) * $grid}]
}
proc micron_width {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc micron_height {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# The chain of rows is kept exact and each row's edge is rounded to a micron
set row_top [expr {$core_y1 - $core_y0}]
foreach {row spec} $macro_rows {
  lassign $spec orient space names align
  set row_height 0.0
  set row_width  0.0
  foreach name $names {
    set row_height [expr {max($row_height, [micron_height $macro_inst($name)])}]
    set row_width  [expr {$row_width + [micron_width $macro_inst($name)]}]
  }
  set row_width [expr {$row_width + ([llength $names] - 1) * $macro_space}]
  set exact_bottom [expr {$row_top - $space - $row_height}]
  set row_bottom   [expr {round($exact_bottom)}]
  set row_top      $exact_bottom

  lassign $align rule reference
  if {$rule eq "west"} {
    set x $reference
  } else {
    set x [expr {($row_west($reference) + $row_east($reference) - $row_width) / 2}]
  }
  set row_west($row)   $x
  set row_east($row)   [expr {$x + $row_width}]
  set row_low($row)    $row_bottom
  set row_high($row)   [expr {$row_bottom + $row_height}]

  foreach name $names {
    set inst $macro_inst($name)
    set height [micron_height $inst]
    set y $row_bottom
    if {$orient eq "MX"} {
      set y [expr {$row_bottom + $row_height - $height}]
    }
    $inst setOrient $orient
    $inst setLocation [on_grid [expr {$core_x0 + $x}]] [on_grid [expr {$core_y0 + $y}]]
    $inst setPlacementStatus FIRM
    utl::report [format "Row %s: %-14s %s at (%.3f, %.3f)" $row $name $orient $x $y]
    set x [expr {$x + [micron_width $inst] + $macro_space}]
  }
}

# ------------------------------------------------------------------------------
# Corridors and the gap between rows B and C
# ------------------------------------------------------------------------------

set core_width    [expr {$core_x1 - $core_x0}]
set corridor_west [expr {min($row_west(B), $row_west(C))}]
set corridor_east [expr {$core_width - max($row_east(B), $row_east(C))}]
utl::report [format "Corridors of rows B and C: %.2f um west, %.2f um east" \
  $corridor_west $corridor_east]
if {max($corridor_west, $corridor_east) < $corridor_min} {
  utl::error FLW 915 "Rows B and C leave no corridor of $corridor_min um."
}

# No cell is to sit in the slot between rows B and C, nor in the corridors
# beside row B, which the wires between the channels fill. The rows there are
# removed later, with their rails and the rails' via stacks. A row's band is
# blocked too, since a twiddle bank is shorter than the work banks beside it
# and leaves a pocket that only routes round the macros.
set gap_x1 [expr {max($row_west(B), $row_west(C))}]
set gap_x2 [expr {min($row_east(B), $row_east(C))}]
odb::dbBlockage_create $block \
  [expr {round(($core_x0 + $gap_x1) * $dbu)}] [expr {round(($core_y0 + $row_high(C)) * $dbu)}] \
  [expr {round(($core_x0 + $gap_x2) * $dbu)}] [expr {round(($core_y0 + $row_low(B)) * $dbu)}]
foreach {x1 x2} [list 0 $row_west(B) $row_east(B) $core_width] {
  odb::dbBlockage_create $block \
    [expr {round(($core_x0 + $x1) * $dbu)}] [expr {round(($core_y0 + $row_high(C)) * $dbu)}] \
    [expr {round(($core_x0 + $x2) * $dbu)}] [expr {round(($core_y0 + $row_high(B)) * $dbu)}]
}
foreach {row spec} $macro_rows {
  odb::dbBlockage_create $block \
    [expr {round(($core_x0 + $row_west($row)) * $dbu)}] [expr {round(($core_y0 + $row_low($row)) * $dbu)}] \
    [expr {round(($core_x0 + $row_east($row)) * $dbu)}] [expr {round(($core_y0 + $row_high($row)) * $dbu)}]
}
