# ==============================================================================
# eco_wiring.tcl : opens and dead ends after the hold ECO
# ==============================================================================

read_db $::env(ECO_OUTPUT)

set faults [check_wiring -verbose]
if {$faults > 0} {
  utl::error FLW 972 "The ECO's wiring has $faults faults."
}
