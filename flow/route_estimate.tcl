# ==============================================================================
# route_estimate.tcl : trial global route of the placed design
# ==============================================================================
# Reads RESULTS_DIR/3_place.odb and routes it globally with the flow's layer
# settings, to judge the floorplan's routability before the clock tree. The
# database is not written back.

read_db $::env(RESULTS_DIR)/3_place.odb
source [file join [file dirname [info script]] fastroute.tcl]

global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)
