# ==============================================================================
# port_pins.tcl : signal ports on Metal5 at their bond pads
# ==============================================================================

# The pad flow leaves every signal port with two pins on TopMetal2, one on the
# pad cell's pin and one on the bond pad. The router's checker takes a single
# pin per signal port and no signal may lie above Metal5, so each signal port
# is given one pin on the bond pad's own Metal5. Supply ports keep their pins
# on TopMetal2.

set block     [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer Metal5]

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }

  # Bond pad shapes of the port's net
  set shapes {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "COVER"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer eq $pin_layer} {
        lappend shapes $rect
      }
    }
  }
  if {[llength $shapes] != 1} {
    utl::error FLW 961 "Port [$bterm getName] has [llength $shapes] bond pad shapes on\
      [$pin_layer getName], not one."
  }

  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set rect [lindex $shapes 0]
  set pin  [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $pin_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $pin setPlacementStatus FIRM
  incr moved
}

utl::info FLW 962 "$moved signal ports on [$pin_layer getName] at their bond pads."
