# ==============================================================================
# ttm_chip.limits.toml : sign-off limits of the Kilkeelo-TTM chip
# ==============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 33,000 cells; this is the ceiling at twice that
cells = 66000

[limits]
# 2% static drop at 1.25 times peak power is 1.6% at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
# One clk_core period bounds every crossing and asynchronous input
max_delay_ns = 8.333

[[timing.clock]]
name           = ["clk_core", "clk_adc"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "capture", "mbist", "jtag"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_adc"]
modes          = ["func", "capture", "mbist", "jtag"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["tck"]
modes          = ["func", "shift", "capture", "mbist", "jtag"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Scan inputs (adc_i[3:0], adc_q[3:0]) and scan enable during shift
[[timing.port]]
name     = ["adc_*", "scan_en"]
modes    = ["shift"]
input_ns = [0.0, 16.0]

# ADC data
[[timing.port]]
name     = ["adc_*"]
modes    = ["func", "capture", "mbist", "jtag"]
input_ns = [2.0, 20.0]

# Modulator outputs
[[timing.port]]
name      = ["mod_*"]
modes     = ["func", "shift", "capture", "mbist", "jtag"]
output_ns = [0.0, 20.0]
load_ff   = 10000

# Scan outputs on the status pads
[[timing.port]]
name      = ["stat*"]
modes     = ["shift"]
output_ns = [0.0, 18.0]
load_ff   = 10000

# TAP; tdo drives one device input on the board
[[timing.port]]
name     = ["tdi", "tms"]
modes    = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 40.0]

[[timing.port]]
name      = ["tdo"]
modes     = ["func", "shift", "capture", "mbist", "jtag"]
output_ns = [0.0, 45.0]
load_ff   = 2000

# Board drive and load of every other port
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift", "capture", "mbist", "jtag"]
driver  = "sg13g2_buf_4"
load_ff = 10000

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One frame transformed and searched over five Doppler bins within a frame period
[[goal]]
figure = "bench_frame_cycles"
max    = 24576

# MBIST over all twelve macros in under 12,000 cycles
[[goal]]
figure = "bench_mbist_cycles"
max    = 11999

# Outline at the 52% starting utilization of the L-shaped core (die 2,720 x 2,960 um)
[[goal]]
figure = "die_area_um2"
max    = 8051200
