# ==============================================================================
# netlist_sdf.tcl : SDF of the routed chip at one corner
# ==============================================================================

foreach name {SDF_LEFS SDF_LIBS SDF_DEF SDF_SPEF SDF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

foreach lef $::env(SDF_LEFS) {
  read_lef $lef
}
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_def $::env(SDF_DEF)
read_spef $::env(SDF_SPEF)

# Parasitics of another layout leave nets bare. Only the port nets between
# pad and bond pad may lack them, since they are special nets with no wire.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} {
    continue
  }
  if {[string first / $line] >= 0 && ![string match */u_cell/pad $line]} {
    lappend bare $line
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FAIL parasitics: annotation report not understood"
  exit 1
}
if {[llength $bare]} {
  puts "FAIL parasitics: [llength $bare] nets without parasitics, first [lrange $bare 0 4]"
  exit 1
}

# Flat names keep their hierarchy in escaped slashes, so the divider is a dot
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_OUT)
puts "SDF written to $::env(SDF_OUT)"
