# ==============================================================================
# enable_timing.tcl : setup and hold slack at the SRAM memory enables
# ==============================================================================

foreach name {ENABLE_LEFS ENABLE_LIBS ENABLE_DEF ENABLE_SPEF ENABLE_SDC ENABLE_MODE ENABLE_CORNER ENABLE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------

foreach lef $::env(ENABLE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ENABLE_LIBS) {
  read_liberty $lib
}
read_def $::env(ENABLE_DEF)
read_spef $::env(ENABLE_SPEF)
set ::clock_tree_built 1
source $::env(ENABLE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Memory enable pins
# ------------------------------------------------------------------------------

set pins {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach port {A_MEN B_MEN} {
    set pin [get_pins -quiet "[get_full_name $inst]/$port"]
    if {[llength $pin] == 1} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] != 16} {
  puts "FAIL pins: [llength $pins] memory enable pins found, not 16"
  exit 1
}

# One line per pin: worst setup and hold slack, with the start of each path
set report [open $::env(ENABLE_REPORT) w]
puts $report [format "%-7s %-6s %-44s %8s %8s %8s %8s  %s" mode corner pin setup hold \
                "scan_en" "scan_en" "worst setup from, worst hold from"]
puts $report [format "%-7s %-6s %-44s %8s %8s %8s %8s" "" "" "" "" "" setup hold]
set worst_setup ""
set worst_hold ""
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
  set name [get_full_name $pin]
  set figures {}
  set starts {}
  foreach kind {max min} {
    set path [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    if {[llength $path] == 0} {
      lappend figures "-"
      lappend starts "-"
      continue
    }
    set slack [get_property $path slack]
    lappend figures [format %.3f $slack]
    lappend starts [get_full_name [get_property $path startpoint]]
    if {$kind eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
    if {$kind eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
  # The hold gate's own path, which only shift times
  foreach kind {max min} {
    set path [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $kind -group_path_count 1]
    if {[llength $path] == 0} {
      lappend figures "-"
    } else {
      lappend figures [format %.3f [get_property $path slack]]
    }
  }
  puts $report [format "%-7s %-6s %-44s %8s %8s %8s %8s  %s, %s" $::env(ENABLE_MODE) $::env(ENABLE_CORNER) \
                  $name {*}$figures {*}$starts]
}
close $report

if {$worst_setup eq "" || $worst_hold eq ""} {
  puts "FAIL timing: no timed path reaches the memory enables"
  exit 1
}
puts [format "enable pins, %s at %s: worst setup %.3f ns, worst hold %.3f ns" \
        $::env(ENABLE_MODE) $::env(ENABLE_CORNER) $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "FAIL slack: a memory enable misses setup or hold"
  exit 1
}
