# ==============================================================================
# post_grt.tcl : antenna repair and figures after global routing
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# Diodes with a 30% margin on the ratios, since detailed routing lengthens
# some nets and a later repair costs another routing pass.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
stage_report grt
