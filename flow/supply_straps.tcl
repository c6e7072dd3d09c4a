# ==============================================================================
# supply_straps.tcl : north and south supply pads strapped to the ring
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Each strap is 30 um wide, the widest metal that the kit's slit rule allows
# without slits (Slt.c), and the TopMetal2 wide-line spacing applies from 50 um
# of parallel run, which a strap merged with its ring would have beside the
# other ring.
set strap_width [expr {round(30.0 * $dbu)}]
set clearance   [dict create TopMetal1 [expr {3 * $dbu}] TopMetal2 [expr {5 * $dbu}]]
set via_keepout [expr {round(1.5 * $dbu)}]

# Minimum spacing of the two layers, with margin
set spacing [dict create TopMetal1 [expr {2 * $dbu}] TopMetal2 [expr {round(2.5 * $dbu)}]]

set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Ring and existing pad straps
# ------------------------------------------------------------------------------

# side of a box outside the core, or "" inside it
proc side_of {box core} {
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  return ""
}

set rings {}
set widest_strap 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set side [side_of $box $core]
      if {[$box getWireShapeType] eq "RING"} {
        if {$side in {north south} && [$box dx] > [$box dy]} {
          dict set rings $net_name $side $box
        }
      } elseif {$side in {west east} && [[$box getTechLayer] getName] eq "TopMetal2"} {
        set widest_strap [expr {max($widest_strap, min([$box dx], [$box dy]))}]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach side {north south} {
    if {![dict exists $rings $net_name $side]} {
      utl::error FLW 980 "No $side ring side of $net_name."
    }
  }
}
if {$widest_strap == 0 || $strap_width < $widest_strap} {
  utl::error FLW 981 "Straps of [um $strap_width] um against [um $widest_strap] um on the west and east."
}
utl::info FLW 982 "West and east pad straps are up to [um $widest_strap] um wide."

# ------------------------------------------------------------------------------
# Obstacles on the top layers
# ------------------------------------------------------------------------------
# Shapes of other nets and pad obstructions, as {net layer x0 y0 x1 y1}

set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          lappend shapes [list [$net getName] [[[$via getViaParams] getCutLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      lappend shapes [list [$net getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]] || [side_of [$inst getBBox] $core] eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach {layer rect} [join [$iterm getGeometries]] {
      lappend shapes [list $net_name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    $transform apply $rect

    # The pad fillers' obstructions reach past their own width
    set cell [$inst getBBox]
    set x0 [expr {max([$rect xMin], [$cell xMin])}]
    set y0 [expr {max([$rect yMin], [$cell yMin])}]
    set x1 [expr {min([$rect xMax], [$cell xMax])}]
    set y1 [expr {min([$rect yMax], [$cell yMax])}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend shapes [list "" [$layer getName] $x0 $y0 $x1 $y1 [$inst getName]]
    }
  }
}

# Spans in x from x0 to x1 that keep gap to every shape of another net on the
# layer within the band y0 to y1. The pad's own obstruction covers the pin
# that the strap lands on, and the strap enters the pad no further than that
# pin, so it is left out.
proc free_spans {shapes net_name layer x0 x1 y0 y1 gap {pad ""}} {
  set spans [list [list $x0 $x1]]
  foreach shape $shapes {
    lassign $shape owner shape_layer sx0 sy0 sx1 sy1 inst
    if {$shape_layer ne $layer || ($owner eq $net_name && $owner ne "") || $sy1 <= $y0 || $sy0 >= $y1
        || ($inst ne "" && $inst eq $pad)} {
      continue
    }
    set cut_lo [expr {$sx0 - $gap}]
    set cut_hi [expr {$sx1 + $gap}]
    set next {}
    foreach span $spans {
      lassign $span lo hi
      if {$cut_hi <= $lo || $cut_lo >= $hi} {
        lappend next $span
        continue
      }
      if {$cut_lo > $lo} { lappend next [list $lo $cut_lo] }
      if {$cut_hi < $hi} { lappend next [list $cut_hi $hi] }
    }
    set spans $next
  }
  return $spans
}

# ------------------------------------------------------------------------------
# Via arrays
# ------------------------------------------------------------------------------
# TopVia2 of 0.9 um at 1.06 um spacing, 0.5 um enclosure on both metals

proc strap_via {rows cols} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set name "strap_via_${rows}_${cols}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer    [$tech findLayer TopVia2]
  $params setTopLayer    [$tech findLayer TopMetal2]
  $params setXCutSize 900
  $params setYCutSize 900
  $params setXCutSpacing 1060
  $params setYCutSpacing 1060
  $params setXBottomEnclosure 500
  $params setYBottomEnclosure 500
  $params setXTopEnclosure 500
  $params setYTopEnclosure 500
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

proc cuts_in {length} {
  return [expr {($length - 2 * 500 + 1060) / (900 + 1060)}]
}

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------
# A strap runs straight from the pad's pin nearest the core to the ring side
# of its net, on TopMetal2 where no other net's ring lies between, else on
# TopMetal1 under that ring, with vias onto its own ring.

set straps 0
set total_cuts 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match PAD* [$master getType]]} {
    continue
  }
  set side [side_of [$inst getBBox] $core]
  if {$side ni {north south}} {
    continue
  }

  # The pad's bond pad is a block pin of the supply net
  set supply ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          foreach {layer rect} [join [$iterm getGeometries]] {
            if {[$layer getName] eq [[$pin_box getTechLayer] getName]
                && [$rect xMin] < [$pin_box xMax] && [$rect xMax] > [$pin_box xMin]
                && [$rect yMin] <= [$pin_box yMax] && [$rect yMax] >= [$pin_box yMin]} {
              set supply $iterm
            }
          }
        }
      }
    }
  }
  if {$supply eq ""} {
    continue
  }
  set net_name [[$supply getNet] getName]
  set ring [dict get $rings $net_name $side]
  set pad_box [$inst getBBox]
  set pad_centre [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]

  set strap ""
  foreach layer_name {TopMetal2 TopMetal1} {
    # pin shape on the layer nearest the core
    set pin ""
    foreach {layer rect} [join [$supply getGeometries]] {
      if {[$layer getName] ne $layer_name || [$rect dx] < $strap_width} {
        continue
      }
      set distance [expr {$side eq "north" ? [$rect yMin] - [$ring yMax] : [$ring yMin] - [$rect yMax]}]
      if {$pin eq "" || $distance < $pin_distance} {
        set pin $rect
        set pin_distance $distance
      }
    }
    if {$pin eq ""} {
      continue
    }
    if {$side eq "north"} {
      set y0 [$ring yMin]
      set y1 [$pin yMax]
    } else {
      set y0 [$pin yMin]
      set y1 [$ring yMax]
    }

    # widest free span under the pin, strap as near the pad's centre as it allows
    set gap [dict get $clearance $layer_name]
    foreach span [free_spans $shapes $net_name $layer_name [$pin xMin] [$pin xMax] $y0 $y1 $gap \
                    [$inst getName]] {
      lassign $span lo hi
      if {$hi - $lo < $strap_width} {
        continue
      }
      set x0 [expr {min(max($pad_centre - $strap_width / 2, $lo), $hi - $strap_width)}]
      set offset [expr {abs($x0 + $strap_width / 2 - $pad_centre)}]
      if {$strap eq "" || $offset < [lindex $strap end]} {
        set strap [list $layer_name $x0 $y0 [expr {$x0 + $strap_width}] $y1 $offset]
      }
    }
    if {$strap ne ""} {
      break
    }
  }
  if {$strap eq ""} {
    utl::error FLW 983 "No room for a strap from [$inst getName] to the $side ring of $net_name."
  }
  lassign $strap layer_name x0 y0 x1 y1

  # A shape of the same net closer than the spacing rule would leave a notch,
  # so the strap takes it in and gives up as much on its other side, to stay
  # within the slit rule. It must still clear every other net.
  set near [dict get $spacing $layer_name]
  set took_left  0
  set took_right 0
  foreach shape $shapes {
    lassign $shape owner shape_layer sx0 sy0 sx1 sy1
    if {$owner ne $net_name || $shape_layer ne $layer_name || $sy1 <= $y0 || $sy0 >= $y1} {
      continue
    }
    if {$sx1 < $x0 && $sx1 > $x0 - $near} {
      set x0 $sx0
      set took_left 1
    }
    if {$sx0 > $x1 && $sx0 < $x1 + $near} {
      set x1 $sx1
      set took_right 1
    }
  }
  if {$took_left && !$took_right} {
    set x1 [expr {$x0 + $strap_width}]
  } elseif {$took_right && !$took_left} {
    set x0 [expr {$x1 - $strap_width}]
  }
  if {$x1 - $x0 > $strap_width} {
    utl::error FLW 989 "The strap of [$inst getName] is [um [expr {$x1 - $x0}]] um wide, over the slit rule's 30 um."
  }
  set gap [dict get $clearance $layer_name]
  set spans [free_spans $shapes $net_name $layer_name $x0 $x1 $y0 $y1 $gap [$inst getName]]
  if {$spans ne [list [list $x0 $x1]]} {
    utl::error FLW 988 "The strap of [$inst getName] comes too near another net."
  }

  set net [$supply getNet]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE

  # vias where a TopMetal1 strap crosses its own ring, clear of the ring's vias
  set cuts 0
  if {$layer_name eq "TopMetal1"} {
    set spans [free_spans $shapes "" TopVia2 $x0 $x1 [$ring yMin] [$ring yMax] $via_keepout]
    foreach span $spans {
      lassign $span lo hi
      set rows [cuts_in [$ring dy]]
      set cols [cuts_in [expr {$hi - $lo}]]
      if {$rows < 1 || $cols < 1} {
        continue
      }
      set via [strap_via $rows $cols]
      odb::dbSBox_create $swire $via [expr {($lo + $hi) / 2}] [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
      incr cuts [expr {$rows * $cols}]
    }
    if {$cuts == 0} {
      utl::error FLW 984 "No via from [$inst getName]'s strap onto the $side ring."
    }
  }
  incr straps
  incr total_cuts $cuts
  utl::info FLW 985 "[$inst getName] $net_name $side: $layer_name [um [expr {$x1 - $x0}]] x\
    [um [expr {$y1 - $y0}]] um at ([um $x0], [um $y0]) - ([um $x1], [um $y1]), $cuts TopVia2 cuts."
}

if {$straps != 8} {
  utl::error FLW 986 "$straps north and south supply pads strapped, not 8."
}
utl::info FLW 987 "$straps straps added with $total_cuts TopVia2 cuts."

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
