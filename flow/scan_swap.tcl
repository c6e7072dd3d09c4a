# ==============================================================================
# scan_swap.tcl : swap plain flops for their scan twins
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set scan_en_net [[[$block findInst {pad_scan_en\/u_cell}] findITerm p2c] getNet]
if {$scan_en_net eq "NULL"} {
  utl::error FLW 901 "The scan_en pad drives no net."
}
set tie_master [$db findMaster sg13g2_tielo]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue

  set name [$inst getName]
  set plain_name [string map {\\/ /} $name]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $plain_name]} {
      set excluded 1
      break
    }
  }
  if {$excluded} {
    incr skipped
    continue
  }

  # Keep the pin nets, then put the scan twin in under the same name
  set pin_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pin_nets [[$iterm getMTerm] getName] $net
    }
  }
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set new_inst [odb::dbInst_create $block \
    [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $pin_nets {
    [$new_inst findITerm $pin] connect $net
  }
  [$new_inst findITerm SCE] connect $scan_en_net

  # Scan-in is tied low until the chains are stitched, by a tie of its own so
  # that no tie net pulls flops together in placement
  set tie_inst [odb::dbInst_create $block $tie_master scan_tie_$swapped]
  set tie_net  [odb::dbNet_create $block scan_tie_net_$swapped]
  [$tie_inst findITerm L_LO] connect $tie_net
  [$new_inst findITerm SCD] connect $tie_net
  $new_inst setDoNotTouch $keep
  incr swapped
}
utl::report "Scan swap: $swapped flops swapped, $skipped kept off the chains."
