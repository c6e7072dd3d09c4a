# ==============================================================================
# notch.tcl : empty south-east notch of the core
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The notch counts from the core box as given, not from the snapped rows
lassign $::env(CORE_AREA) core_x0 core_y0
lassign $::env(CORE_NOTCH) notch_x1 notch_y1 notch_x2 notch_y2
set x1 [expr {round(($core_x0 + $notch_x1) * $dbu)}]
set y1 [expr {round(($core_y0 + $notch_y1) * $dbu)}]
set x2 [expr {round(($core_x0 + $notch_x2) * $dbu)}]
set y2 [expr {round(($core_y0 + $notch_y2) * $dbu)}]

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# A row that enters the notch keeps only its sites west and east of it. A
# row whose rail would reach into the notch's routing blockage counts too,
# since the grid cuts such a rail and leaves its cells unsupplied.
set rail_margin [expr {round(1.0 * $dbu)}]
set cut_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 - $rail_margin || [$box yMin] >= $y2 + $rail_margin} continue
  if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue

  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  set pitch  [$row getSpacing]
  set row_y  [lindex $origin 1]
  set row_x1 [$box xMin]
  set row_x2 [$box xMax]
  odb::dbRow_destroy $row

  set west_sites [expr {($x1 - $row_x1) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL \
      $west_sites $pitch
  }
  set east_start [expr {$row_x1 + (($x2 - $row_x1 + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($row_x2 - $east_start) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL \
      $east_sites $pitch
  }
  incr cut_count
}
utl::report "Notch cut $cut_count rows."

# ------------------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------------------

odb::dbBlockage_create $block $x1 $y1 $x2 $y2

foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}
