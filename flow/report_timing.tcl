# ==============================================================================
# report_timing.tcl : slow-corner timing of the placed design
# ==============================================================================
# Reads RESULTS_DIR/3_place.odb with the slow libraries and TIMING_SDC (the
# sign-off SDC of a mode, with its own uncertainty and derates) and writes
# REPORT_FILE.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TIMING_SDC)

source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]
puts $report "Placed timing, slow corner, ideal clocks, [file tail $::env(TIMING_SDC)]"
puts $report ""
foreach clock {clk_core clk_adc tck} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $report [format "%-10s worst setup slack %8s ns" $clock $slack]
}
puts $report [format "%-10s %8.3f ns" "WNS" [sta::worst_slack -max]]
puts $report [format "%-10s %8.3f ns" "TNS" [sta::total_negative_slack -max]]
puts $report [format "%-10s %8.3f ns" "Hold WNS" [sta::worst_slack -min]]
close $report

report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(REPORT_FILE)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_FILE)
