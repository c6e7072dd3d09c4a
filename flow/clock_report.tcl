# ==============================================================================
# clock_report.tcl : insertion delay, skew and slew of the built trees
# ==============================================================================

# Reads the final layout with one corner's parasitics under one mode's SDC and
# writes one line per clock. A clock with no sinks, a sink with no arrival
# or a figure over its limit fails the run.

foreach name {CLOCK_LEFS CLOCK_LIBS CLOCK_DEF CLOCK_SPEF CLOCK_SDC CLOCK_MODE CLOCK_CORNER CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# Parasitics of another layout leave nets bare, and the tree would be timed
# without its wires. Only the ports' nets between pad and bond pad have none,
# since they are special nets with no wire.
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

set ::env(SIGNOFF_MODE) $::env(CLOCK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Skew limit of each clock as a share of its period, with a floor
set skew_share [expr {[info exists ::env(CLOCK_SKEW_SHARE)] ? $::env(CLOCK_SKEW_SHARE) : 0.02}]
set skew_floor [expr {[info exists ::env(CLOCK_SKEW_FLOOR)] ? $::env(CLOCK_SKEW_FLOOR) : 0.3}]
# The SDC sets no slew limit on clock paths, so slew is a figure unless one
# is given
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : ""}]

# ------------------------------------------------------------------------------
# Sinks and tree pins
# ------------------------------------------------------------------------------

# Late arrival of a pin's rising edge after its clock's edge, in ns. A
# register on the inverted clock (the TDO stage) counts from the falling
# edge, which every latency here stays well inside half a period of.
proc arrival {pin period} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return ""
  }
  if {$value >= $period / 2.0} {
    set value [expr {$value - $period / 2.0}]
  }
  return $value
}

proc slew {pin} {
  set value [get_property $pin slew_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}

set failures 0
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-9s %-6s %-9s %6s %6s %8s %8s %8s %8s %8s %8s" \
  mode corner clock sinks pins min_ns mean_ns max_ns skew_ns limit_ns slew_ns]

foreach clock [all_clocks] {
  set name   [get_name $clock]
  set period [get_property $clock period]
  set limit  [expr {max($skew_floor, $skew_share * $period)}]

  set sinks [all_registers -clock $name -edge_triggered -clock_pins]
  set count [llength $sinks]
  if {$count == 0} {
    puts "FAIL $name: no register is clocked"
    incr failures
    continue
  }

  set values {}
  foreach pin $sinks {
    set value [arrival $pin $period]
    if {$value eq ""} {
      puts "FAIL $name: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend values $value
  }
  if {[llength $values] == 0} {
    continue
  }

  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]

  # Worst slew on the tree, from the clock pad's output through every
  # buffer, inverter and gate down to the sinks
  set worst_slew 0.0
  set worst_pin ""
  set tree_pins 0
  set source [get_property $clock sources]
  set front {}
  set seen [dict create [get_full_name $source] 1]
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $source]]] {
    dict set seen [get_full_name $pin] 1
    lappend front {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  }
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set full [get_full_name $pin]
      if {[dict exists $seen $full]} {
        continue
      }
      dict set seen $full 1
      incr tree_pins
      set value [slew $pin]
      if {$value ne "" && $value > $worst_slew} {
        set worst_slew $value
        set worst_pin $full
      }
      if {[get_property $pin is_register_clock]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend next {*}[get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction != output"]
      } else {
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
          continue
        }
        lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
      }
    }
    set front $next
  }

  puts $report [format "%-9s %-6s %-9s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
    $::env(CLOCK_MODE) $::env(CLOCK_CORNER) $name $count $tree_pins $low $mean $high $skew $limit $worst_slew]

  if {$skew > $limit} {
    puts [format "FAIL %s: skew %.3f ns over %.3f ns" $name $skew $limit]
    incr failures
  }
  if {$tree_pins == 0} {
    puts "FAIL $name: no tree found below the clock pad"
    incr failures
  }
  if {$slew_limit ne "" && $worst_slew > $slew_limit} {
    puts [format "FAIL %s: slew %.3f ns at %s over %.3f ns" $name $worst_slew $worst_pin $slew_limit]
    incr failures
  }
}
close $report

if {$failures} {
  puts "CLOCK FAIL $failures"
  exit 1
}
puts "CLOCK PASS"
