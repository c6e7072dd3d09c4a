# ==============================================================================
# ttm_crossings.tcl : bounds on paths between clocks
# ==============================================================================

# ------------------------------------------------------------------------------
# clk_adc and clk_core
# ------------------------------------------------------------------------------

# Shift times these two clocks together, in phase, and the flow keeps their
# hold checks so that repair sees the shift paths.
if {$ttm_mode ne "shift"} {
    # Sample FIFO words are read in clk_core only behind the synchronised
    # write pointer, which crosses beside them: bounded clock to clock.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_adc] -to [get_clocks clk_core]

    # TX_CODE is static while the transmitter is off, and clk_adc loads it
    # until the synchronised tx_enable rises. The FIFO read pointer, its alive
    # flag and the interface reset return through synchronisers.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_adc]
}
if {$ttm_mode ni {shift flow}} {
    # The two clocks have no phase relation outside shift
    set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
}

# ------------------------------------------------------------------------------
# tck
# ------------------------------------------------------------------------------

# tck has no phase relation to the other clocks in any mode, so none of these
# crossings has a hold check.

# The MBIST request is synchronised in clk_core, and SCAN_CFG is written
# before a test and held while it runs: bounded clock to clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# The capture select of SCAN_CFG holds the clk_adc root gate in test mode
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_adc]

# MBIST status is captured in tck only behind its synchronised done flag
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
