# ==============================================================================
# ttm_chip.common.toml : modes, views and checks of every layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ttm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ttm_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ttm_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ttm_mbist.sdc"]

[[mode]]
name = "jtag"
sdc  = ["constraints/ttm_jtag.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Corners and views
# ------------------------------------------------------------------------------

# Pads are timed by the IO library of each corner
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The layout holds pads and bond pads besides the core cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

# The board loads (10 pF, tdo 2 pF) lie above the output pads' Liberty
# limits but within their tables
[[timing.macro_pin]]
name   = ["pad_*/u_cell/pad"]
reason = "output pads drive the board's load, which exceeds the pads' own capacitance and slew limits"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["spi_sclk", "spi_cs_n", "spi_mosi", "pps_in"]
reason = "outside pins, each sampled by a two-flop synchroniser of its own"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist", "jtag"]
reason = "chip reset, asserted at once and released through one reset synchroniser in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronisers, and the tester moves rst_n only while the clocks are stopped"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "TAP reset; TMS is held high while it is released, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_host.adc_reset"]
reason = "ADC interface reset bit, released into clk_adc through that domain's reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.wr_gray", "u_core.u_sample_fifo.rd_gray", "u_core.u_sample_fifo.overflow_toggle",
          "u_core.u_host.tx_enable", "u_core.u_tap.mbist_request", "u_core.u_mbist.done"]
reason = "FIFO Gray pointers and overflow toggle, transmit enable, MBIST request and done flag"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_sample_fifo.rd_alive", "u_core.u_sample_fifo.wr_alive"]
reason = "alive flags of the FIFO's two sides, which rise once after each side's reset"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_fifo.storage"]
reason = "FIFO words, read in clk_core only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_host.tx_seed"]
reason = "TX_CODE is static while the transmitter is off, and clk_adc loads it until the synchronised tx_enable rises"

[[crossing]]
scheme = "qualified"
from   = ["u_core.*_bank*.fail_bits", "u_core.u_mbist.fail_address", "u_core.u_mbist.fail_macro",
          "u_core.u_mbist.fail_port", "u_core.u_mbist.pass"]
reason = "MBIST status, captured in tck only behind the synchronised done flag"

[[crossing]]
scheme = "static"
from   = ["u_core.u_tap.scan_config"]
reason = "SCAN_CFG is written through the TAP before a test and held while it runs"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan chains and lockup latches are stitched after placement, and stat carries the chain tails only while test_mode is 1"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk_core and clk_adc cells"
