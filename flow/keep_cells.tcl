# ==============================================================================
# keep_cells.tcl : hold instantiated cells against the resizer
# ==============================================================================

# Pads, clock gates, synchronisers, the TDO register and the scan tails are
# placed by hand in the RTL; no repair may resize, buffer away or remove them.
set keep_patterns {pad_*/u_cell */u_cell */u_stage1 */u_stage2 u_tdo/* u_core/u_scan_tail_*}

set kept 0
foreach pattern $keep_patterns {
  foreach inst [get_cells -quiet $pattern] {
    set_dont_touch $inst
    incr kept
  }
}
utl::report "Kept $kept instantiated cells."
