# ==============================================================================
# ir_modes.tcl : static IR drop of one mode from its activity
# ==============================================================================

foreach name {IR_LEFS IR_LIBS IR_DEF IR_SPEF IR_SDC IR_MODE IR_VCD IR_SCOPE IR_SUPPLY IR_PADS IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set out_dir [file dirname $::env(IR_OUT)]
file delete -force $::env(IR_OUT)

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_spef $::env(IR_SPEF)

# Only the nets between pad and bond pad may lack parasitics, since they are
# special nets with no wire
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} {
    continue
  }
  set driver [lindex $line 0]
  if {[string first / $driver] >= 0 && ![string match */u_cell/pad $driver]} {
    lappend bare $driver
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || [llength $bare]} {
  puts "FAIL parasitics: [llength $bare] nets without parasitics, first [lrange $bare 0 4]"
  exit 1
}

set ::env(SIGNOFF_MODE) $::env(IR_MODE)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)

# Pins left to the propagated default would understate the power, so most of
# them must come from the dump
set min_share [expr {[info exists ::env(IR_MIN_ANNOTATED)] ? $::env(IR_MIN_ANNOTATED) : 0.95}]
sta::with_output_to_variable activity { report_activity_annotation }
if {![regexp -line {^vcd\s+(\d+)$} $activity -> from_vcd]
    || ![regexp -line {^unannotated\s+(\d+)$} $activity -> unannotated]} {
  puts "FAIL activity: annotation report not understood"
  puts $activity
  exit 1
}
set pins [expr {$from_vcd + $unannotated}]
foreach line [split $activity \n] {
  if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> origin count] && $origin ni {vcd unannotated}} {
    incr pins $count
  }
}
puts "activity: $from_vcd of $pins pins from the dump"
if {$pins == 0 || $from_vcd < $min_share * $pins} {
  puts "FAIL activity: $from_vcd of $pins pins from the dump, below [expr {100 * $min_share}]%"
  exit 1
}

sta::with_output_to_variable power_table { report_power -digits 5 }
puts $power_table
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_table -> total_w]
    || ![regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_table -> pad_w]} {
  puts "FAIL power: report_power not understood"
  exit 1
}

# The pads' drivers run on IOVDD, so the pads' own power is left out of the
# core grid's load
set block [ord::get_db_block]
set pad_cells 0
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
    incr pad_cells
  }
}
puts "power: [format %.2f [expr {1e3 * $total_w}]] mW, pads [format %.2f [expr {1e3 * $pad_w}]] mW\
  left out over $pad_cells pad cells"

set results [list "mode $::env(IR_MODE)" "supply_v $::env(IR_SUPPLY)" \
  "annotated $from_vcd $pins" \
  [format "power_mw %.3f %.3f" [expr {1e3 * $total_w}] [expr {1e3 * $pad_w}]]]

# ------------------------------------------------------------------------------
# Sources and static drop of each net
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]

foreach {net_name pad_master} $::env(IR_PADS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "FAIL $net_name: no such net"
    exit 1
  }
  set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $::env(IR_SUPPLY)}]

  # Highest layer of the net's own wires
  set top_layer ""
  set top_level 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {[$sbox isVia] || $layer eq "NULL"} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_layer [$layer getName]
      }
    }
  }

  # Bond pads of the net, as its block pins
  set bond_pads {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # A source is moved to the nearest grid node even where no shape lies under
  # it, so each is placed on the shape of a supply pad's pin that meets a bond
  # pad, and every bond pad must have one
  set sources {}
  set fed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set found 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach {layer rect} [join [$iterm getGeometries]] {
        if {[$layer getName] ne $top_layer} {
          continue
        }
        foreach pad $bond_pads {
          lassign $pad x0 y0 x1 y1
          if {[$rect xMin] > $x1 || [$rect xMax] < $x0 || [$rect yMin] > $y1 || [$rect yMax] < $y0} {
            continue
          }
          lappend fed $pad
          lappend sources [format "%.3f,%.3f,%.3f,%.3f" [expr {double([$rect xCenter]) / $dbu}] \
            [expr {double([$rect yCenter]) / $dbu}] \
            [expr {double(min([$rect dx], [$rect dy])) / $dbu}] $volts]
          set found 1
        }
      }
    }
    if {!$found} {
      puts "FAIL $net_name: pad [$inst getName] meets no bond pad of the net on $top_layer"
      exit 1
    }
  }
  if {[llength $bond_pads] == 0 || [llength [lsort -unique $fed]] != [llength $bond_pads]
      || [llength $sources] != [llength $bond_pads]} {
    puts "FAIL $net_name: [llength $sources] sources on $pad_master pads for [llength $bond_pads] bond pads"
    exit 1
  }

  # Sources as x,y,size,volts in um, one a line
  set vsrc [file join $out_dir $net_name.vsrc]
  set handle [open $vsrc w]
  puts $handle [join $sources \n]
  close $handle
  puts "$net_name: [llength $sources] sources on $top_layer at $volts V"

  # Static drop
  set voltage_file [file join $out_dir $net_name.voltage.csv]
  file delete -force $voltage_file
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  utl::redirectStringBegin
  set failed [catch {analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltage_file} error]
  set grid_report [utl::redirectStringEnd]
  puts $grid_report
  if {$failed} {
    puts "FAIL $net_name: analyze_power_grid stopped: $error"
    exit 1
  }
  if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $grid_report -> psm_drop]
      || ![regexp {Total power\s*:\s*(\S+) W} $grid_report -> grid_w]} {
    puts "FAIL $net_name: grid report not understood"
    exit 1
  }

  # The grid must carry the chip's power less the pads', to the report's
  # three digits
  set load_w [expr {$total_w - $pad_w}]
  if {abs($grid_w - $load_w) > 0.01 * $load_w} {
    puts [format "FAIL %s: the grid carries %.2f mW, not %.2f mW" $net_name [expr {1e3 * $grid_w}] \
      [expr {1e3 * $load_w}]]
    exit 1
  }

  # Worst cell terminal, for its place
  set worst ""
  set worst_drop -1.0
  set rows 0
  set handle [open $voltage_file r]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    incr rows
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $instance $x $y]
    }
  }
  close $handle
  if {$rows == 0} {
    puts "FAIL $net_name: empty voltage file"
    exit 1
  }
  lassign $worst instance x y
  puts [format "%s: worst %.3f mV at %s (%.2f, %.2f), %.3f mV in the grid report" $net_name \
    [expr {1e3 * $worst_drop}] $instance $x $y [expr {1e3 * $psm_drop}]]

  # A node between cells could lie below every cell terminal, so the larger
  # of the two figures stands
  set figure [expr {1e3 * max($worst_drop, $psm_drop)}]
  lappend results [format "drop %s %.3f %.3f %s %.2f %.2f %d" $net_name $figure \
    [expr {1e3 * $load_w}] $instance $x $y [llength $sources]]
}

set handle [open $::env(IR_OUT) w]
puts $handle [join $results \n]
close $handle
puts "results: $::env(IR_OUT)"
