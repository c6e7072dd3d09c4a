# ==============================================================================
# ttm_ports.tcl : board drive, loads and port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Board drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads in pF, the library's unit
set_load 10.0 [all_outputs]
set_load 2.0  [get_ports tdo]

# Every port sits on a pad, so its budget counts from the clock's edge at
# the clock pad, not from the registers' mean arrival
set at_clk_core [list -clock clk_core]
set at_clk_adc  [list -clock clk_adc]
set at_tck      [list -clock tck]

# ------------------------------------------------------------------------------
# ADC and scan inputs
# ------------------------------------------------------------------------------

switch $ttm_mode {
    shift {
        # Scan inputs share the ADC pads, and a chain may start in either domain
        set shift_inputs [get_ports {adc_* scan_en}]
        set_input_delay {*}$at_clk_core -min 0.0  $shift_inputs
        set_input_delay {*}$at_clk_core -max 16.0 $shift_inputs
        set_input_delay {*}$at_clk_adc  -min 0.0  -add_delay $shift_inputs
        set_input_delay {*}$at_clk_adc  -max 16.0 -add_delay $shift_inputs
    }
    flow {
        # Shift's hold at the functional periods. The 16 ns setup budget of
        # shift does not fit 8.3 ns, so it is taken as 0 here.
        set_input_delay {*}$at_clk_adc -min 0.0  [get_ports adc_*]
        set_input_delay {*}$at_clk_adc -max 20.0 [get_ports adc_*]
        set scan_inputs [get_ports {adc_i[0] adc_i[1] adc_i[2] adc_i[3] adc_q[0] adc_q[1] adc_q[2] adc_q[3]}]
        set_input_delay {*}$at_clk_core -min 0.0 -add_delay $scan_inputs
        set_input_delay {*}$at_clk_core -max 0.0 -add_delay $scan_inputs
        set_input_delay {*}$at_clk_core -min 0.0 [get_ports scan_en]
        set_input_delay {*}$at_clk_core -max 0.0 [get_ports scan_en]
        set_input_delay {*}$at_clk_adc  -min 0.0 -add_delay [get_ports scan_en]
        set_input_delay {*}$at_clk_adc  -max 0.0 -add_delay [get_ports scan_en]
    }
    default {
        set_input_delay {*}$at_clk_adc -min 2.0  [get_ports adc_*]
        set_input_delay {*}$at_clk_adc -max 20.0 [get_ports adc_*]
    }
}

# ------------------------------------------------------------------------------
# Modulator outputs
# ------------------------------------------------------------------------------

set_output_delay {*}$at_clk_adc -min 0.0  [get_ports mod_*]
set_output_delay {*}$at_clk_adc -max 20.0 [get_ports mod_*]

# ------------------------------------------------------------------------------
# TAP
# ------------------------------------------------------------------------------

set_input_delay {*}$at_tck -min 0.0  [get_ports {tdi tms}]
set_input_delay {*}$at_tck -max 40.0 [get_ports {tdi tms}]

# Launched on the falling edge beside the pad, taken by the board on the next rising one
set_output_delay {*}$at_tck -min 0.0  [get_ports tdo]
set_output_delay {*}$at_tck -max 45.0 [get_ports tdo]

# ------------------------------------------------------------------------------
# Status and scan outputs
# ------------------------------------------------------------------------------

if {$ttm_mode eq "shift"} {
    # Scan outputs leave on stat, and a chain may end in either domain
    set_output_delay {*}$at_clk_core -min 0.0  [get_ports stat*]
    set_output_delay {*}$at_clk_core -max 18.0 [get_ports stat*]
    set_output_delay {*}$at_clk_adc  -min 0.0  -add_delay [get_ports stat*]
    set_output_delay {*}$at_clk_adc  -max 18.0 -add_delay [get_ports stat*]
} else {
    # Status bits are read by the host with no clock of the chip's, so they are
    # bounded like a crossing, and no hold applies.
    set_max_delay -ignore_clock_latency $crossing_bound -to [get_ports stat*]
    set_false_path -hold -to [get_ports stat*]
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# SPI pins are oversampled in clk_core and 1PPS in clk_adc, each through its
# own synchroniser: bounded to the first stage, and no hold applies.
set sync_inputs {
    spi_sclk u_core/u_host/u_spi/u_sclk_sync
    spi_cs_n u_core/u_host/u_spi/u_cs_n_sync
    spi_mosi u_core/u_host/u_spi/u_mosi_sync
    pps_in   u_core/u_adc_receiver/u_pps_sync
}
foreach {port sync} $sync_inputs {
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports $port] -to [get_pins $sync/u_stage1/D]
    set_false_path -hold -from [get_ports $port] -to [get_pins $sync/u_stage1/D]
}

# rst_n asserts at once and is released through the reset synchronisers of
# each domain, or reaches the registers directly while test_mode bypasses
# them. trst_n resets the TAP outright, with TMS held high on release. Both
# are bounded from the pad, and no hold applies.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# ------------------------------------------------------------------------------
# Asynchronous outputs
# ------------------------------------------------------------------------------

# spi_miso follows the oversampled SPI clock, and irq and pps_out are read by
# the host without the chip's clock: bounded from register to pad, no hold.
set_max_delay -ignore_clock_latency $crossing_bound -to [get_ports {spi_miso irq pps_out}]
set_false_path -hold -to [get_ports {spi_miso irq pps_out}]
