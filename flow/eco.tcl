# ==============================================================================
# eco.tcl : hold repair on the routed chip
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# ------------------------------------------------------------------------------
# Routed design, corners and parasitics
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)

# Maximum capacitance at the slow corner, minimum at the fast one
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set ::clock_tree_built 1
source $::env(TTM_FLOW_SDC)
stage_report eco_before

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
# The router's own options hold the repair to the ends under the margin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_OPTIONS) -verbose

# Added and resized cells, whose pins the old wires no longer meet
set added {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
    incr changed
  }
}
utl::info FLW 971 "Hold repair added [expr {[llength $added] - $changed}] cells and resized $changed."

# Only the new and resized cells move, and only their nets are routed again.
# With nothing to repair the routed wiring stays as it is, since the
# router's antenna pass on the global routes would rework nets it already
# passed.
if {[llength $added] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0
} else {
  global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_antennas

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# New nets have no parasitics here, so sign-off is the judge of the result
stage_report eco
write_db $::env(ECO_OUTPUT)
