# ==============================================================================
# pre_floorplan.tcl : kept cells and no repair before placement
# ==============================================================================

# Pads, clock gates, synchronisers, the TDO register and the scan tails are
# placed by hand in the RTL; no repair may resize, buffer away or remove them.
set keep_patterns {*u_cell *u_stage1 *u_stage2 u_tdo/* u_core/u_scan_tail_*}

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\/ /} [$inst getName]]
  set keep [string match sg13g2_IOPad* [[$inst getMaster] getName]]
  foreach pattern $keep_patterns {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::report "Kept $kept instantiated cells."

# The floorplan step would repair setup on wire-load guesses, before any cell
# has a place; its margin is lowered so far that it does nothing.
set ::env(SETUP_SLACK_MARGIN) -1000
