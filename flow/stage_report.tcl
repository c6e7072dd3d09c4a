# ==============================================================================
# stage_report.tcl : timing and clock figures of a layout stage
# ==============================================================================

proc stage_report {stage} {
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set wns [sta::worst_slack -$side -corner $corner]
      set tns [sta::total_negative_slack -$side -corner $corner]
      puts [format "TTM %s %s %-5s WNS %8.3f TNS %10.3f" $stage $corner $check $wns $tns]
    }
  }
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 3
    report_clock_latency -corner $corner -digits 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
