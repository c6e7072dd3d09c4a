# ==============================================================================
# pad_ring.tcl : pad ring of ttm_chip
# ==============================================================================

# Pads of each edge in order, spread evenly along it. Edges run south to north
# (west, east) or west to east (north, south). Supply pads are numbered per
# edge.
set pad_edges {
  IO_WEST  {iovss stat[0] stat[1] stat[2] stat[3] vss stat[4] stat[5] stat[6] stat[7]
            vdd test_mode scan_en trst_n tck tdo tms tdi iovdd
            spi_sclk spi_cs_n spi_mosi spi_miso}
  IO_NORTH {iovdd iovss vdd vss rst_n pps_in iovdd clk_core iovss pps_out irq
            vdd vss iovdd iovss}
  IO_SOUTH {vdd vss iovdd iovss vdd vss
            adc_i[11] adc_i[10] adc_i[9] adc_i[8] adc_i[7] adc_i[6] adc_i[5]
            adc_i[4] adc_i[3] adc_i[2] adc_i[1] adc_i[0] clk_adc}
  IO_EAST  {adc_q[0] adc_q[1] adc_q[2] adc_q[3] adc_q[4] adc_q[5] adc_q[6]
            adc_q[7] adc_q[8] adc_q[9] adc_q[10] adc_q[11] adc_ovr_i adc_ovr_q
            mod_chip mod_epoch mod_tx_en vdd vss iovdd iovss}
}
set edge_letter {IO_WEST w IO_NORTH n IO_SOUTH s IO_EAST e}
set supply_kinds {vdd vss iovdd iovss}

set io_length   $::env(IO_LENGTH)
set io_offset   [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set pad_width   80.0

# ------------------------------------------------------------------------------
# Supplies of the ring
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -inst_pattern {.*} -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -inst_pattern {.*} -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -inst_pattern {.*} -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -inst_pattern {.*} -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

make_fake_io_site -name IOLibSite  -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The kit's pad cell of each wrapper, by the wrapper's instance name. Hooks run
# inside a procedure, so the table is global for pad_of.
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set wrapper [lindex [split [string map {\\/ /} [$inst getName]] /] 0]
    set ::pad_cell($wrapper) [$inst getName]
  }
}
proc pad_of {wrapper} {
  if {![info exists ::pad_cell($wrapper)]} {
    utl::error FLW 921 "No pad cell under $wrapper."
  }
  return $::pad_cell($wrapper)
}
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set placed 0
foreach {row names} $pad_edges {
  set letter [dict get $edge_letter $row]
  if {$row in {IO_WEST IO_EAST}} {
    set edge_length $die_height
  } else {
    set edge_length $die_width
  }
  set row_start  [expr {$io_offset + $io_length}]
  set row_length [expr {$edge_length - 2 * $row_start}]
  set pitch      [expr {$row_length / [llength $names]}]

  # Supply pads take the next number of their kind on this edge. Pads sit on
  # whole microns from the row start, so that fillers close every gap.
  foreach kind $supply_kinds { set supply_count($kind) 0 }
  set index 0
  foreach name $names {
    if {$name in $supply_kinds} {
      set instance [pad_of pad_${name}_${letter}$supply_count($name)]
      incr supply_count($name)
    } else {
      set instance [pad_of pad_[string map {[ _ ] {}} $name]]
    }
    set offset [expr {round(($index + 0.5) * $pitch - $pad_width / 2)}]
    place_pad -row $row -location [expr {$row_start + $offset}] $instance
    incr placed
    incr index
  }
}

set pad_cells [dict values [array get ::pad_cell]]
if {$placed != [llength $pad_cells]} {
  utl::error FLW 922 "Placed $placed pads of [llength $pad_cells]."
}

# ------------------------------------------------------------------------------
# Corners, fillers and bond pads
# ------------------------------------------------------------------------------

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_cells \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
place_io_terminals */pad

remove_io_rows
