# ==============================================================================
# check_place.tcl : constraints, macros and supplies of the placed design
# ==============================================================================
# Reads RESULTS_DIR/3_place.odb with the slow libraries and FLOW_SDC, and
# exits 1 on an unconstrained endpoint, a constraint that matches nothing (here
# or in the logs of synthesis and the flow), an illegal macro, an illegal
# placement or a supply pin off the grid. With CHECK_FAULT set (sdc,
# unconstrained, macro, supply) it first plants that fault, to show that the
# check catches it.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set fault    [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
set failures {}

# Floorplan settings of the flow
set config [open [file join [file dirname [info script]] config.mk]]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(CORE_AREA|CORE_NOTCH)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $config

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Every warning of the SDC is kept, and any that says a name matched nothing
# or a command did nothing fails the check.
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
if {$fault eq "sdc"} {
  set_false_path -to [get_pins u_core/no_such_cell/D]
}
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing|matches nothing|unmatched} $line]} {
    lappend failures "sdc: $line"
  }
}

# The same words in the logs of synthesis and of the flow's stages
set logs [glob -nocomplain $::env(LOG_DIR)/2_*.log $::env(LOG_DIR)/3_*.log]
lappend logs $::env(SYNTH_LOG)
foreach log $logs {
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {not found|does nothing|matches nothing|unmatched|SDC-002} $line]} {
      lappend failures "log [file tail $log]: $line"
    }
  }
}

source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

if {$fault eq "unconstrained"} {
  delete_clock [get_clocks tck]
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks
set setup_messages [sta::redirect_string_end]
puts $setup_messages
# check_setup also lists ends that only a set_max_delay from an unclocked
# port bounds, such as a synchroniser's first stage; those count as timed.
set unconstrained {}
set listing 0
foreach line [split $setup_messages \n] {
  if {[regexp {There (?:are|is) \d+ unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> end_name]} {
    set end_object [get_pins -quiet $end_name]
    if {$end_object eq ""} {
      set end_object [get_ports -quiet $end_name]
    }
    set paths [find_timing_paths -to $end_object -path_delay max]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] eq "INF"} {
      lappend unconstrained $end_name
    }
  } else {
    set listing 0
  }
}
if {[llength $unconstrained]} {
  lappend failures "timing: [llength $unconstrained] unconstrained endpoints,\
    such as [lindex $unconstrained 0]"
}
if {[regexp {There (?:are|is) (\d+) unclocked register} $setup_messages -> count]} {
  lappend failures "timing: $count unclocked registers"
}
if {[regexp {combinational loop} $setup_messages]} {
  lappend failures "timing: combinational loops"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $setting(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $setting(CORE_NOTCH) notch_x0 notch_y0 notch_x1 notch_y1
set core_box  [list [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
                    [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
set notch_box [list [expr {round(($core_x0 + $notch_x0) * $dbu)}] \
                    [expr {round(($core_y0 + $notch_y0) * $dbu)}] \
                    [expr {round(($core_x0 + $notch_x1) * $dbu)}] \
                    [expr {round(($core_y0 + $notch_y1) * $dbu)}]]
set grid [expr {round(0.005 * $dbu)}]

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

if {$fault eq "macro"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R90
      $inst setPlacementStatus FIRM
      break
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro: $name is [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    lappend failures "macro: $name leaves the core"
  }
  if {[overlap $box $notch_box]} {
    lappend failures "macro: $name enters the notch"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box_list [$other getBBox]]]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 12} {
  lappend failures "macro: [llength $macros] macros, not 12"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

if {$fault eq "supply"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
      [$inst findITerm VDD] disconnect
      break
    }
  }
}

# Each supply pin sits on a supply net, and each core net holds together
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      if {[incr open_pins] <= 10} {
        lappend failures "supply: [$inst getName]/[$mterm getName] is on no supply net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "supply: [expr {$open_pins - 10}] more supply pins on no supply net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "supply: $net_name: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "CHECK FAIL: [llength $failures] problems in the placed design"
  exit 1
}
puts "CHECK PASS: the placed design is constrained, legal and supplied"
exit 0
