# ==============================================================================
# ttm_clocks.tcl : clocks, uncertainty and derates of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# A mode's file read under another mode's name would time the wrong case
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne $ttm_mode} {
    error "SIGNOFF_MODE is $::env(SIGNOFF_MODE), but the file read constrains mode $ttm_mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Shift runs both functional clocks at 40 ns from their own pads, in phase
if {$ttm_mode eq "shift"} {
    set clk_core_period 40.0
    set clk_adc_period  40.0
} else {
    set clk_core_period 8.333
    set clk_adc_period  50.0
}
set tck_period 100.0

create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_adc  -period $clk_adc_period  [get_ports clk_adc]
create_clock -name tck      -period $tck_period      [get_ports tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Crossings and asynchronous pins are bounded to one functional clk_core period
set crossing_bound 8.333

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
