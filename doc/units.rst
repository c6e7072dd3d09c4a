.. ============================================================================
.. units.rst : unit ports inside ttm_core
.. ============================================================================

=====================================
Kilkeelo-TTM Unit Interfaces
=====================================

1 Conventions
=============

Every unit is one module in one file under rtl/, with the unit's name. Ports
are listed per unit below, and ttm_core connects them by these names. A
``clk`` and ``rst_n`` port belongs to the unit's own domain. Resets are active
low, asserted asynchronously and released synchronously by ttm_core's reset
synchronizers. A pulse is high for exactly one cycle. Per-channel buses are
packed arrays indexed by channel, ``[CHANNELS-1:0][W-1:0]``. CHANNELS is a
parameter of ttm_core, tracking, host_interface and timestamp. ttm_core sets
it to 2 and passes it on, and the three units default to 3.
Every unit with a clock gate has an input ``clock_gate_test``, which ttm_core
drives with scan_en OR the SCAN_CFG force-enable bit.

2 Wrappers
==========

The wrappers below hold kit cells. Each is a module of its own file.

================== ================================================================
Wrapper            Ports
================== ================================================================
ttm_clock_gate     clk, enable, test_enable, gated_clk (sg13g2_slgcp_1 u_cell)
ttm_sync           clk, rst_n, d, q (sg13g2_dfrbpq_1 u_stage1, u_stage2)
ttm_reset_sync     clk, rst_n_in, test_mode, rst_n_out (sg13g2_dfrbpq_1 u_stage1,
                   u_stage2; sg13g2_mux2_1 u_bypass to rst_n_in when test_mode is 1)
ttm_sram_1p        parameter ADDR_BITS (9: 512x32, 8: 256x32); see section 2.1
ttm_sram_2p        256x32 two-port; see section 2.1
ttm_pad_in         pad, core (sg13g2_IOPadIn u_cell)
ttm_pad_out        pad, core (sg13g2_IOPadOut16mA u_cell)
ttm_pad_tri        pad, core, enable (sg13g2_IOPadTriOut16mA u_cell)
ttm_pad_supply     parameter KIND (VDD, VSS, IOVDD, IOVSS), no signal port
ttm_tdo_register   tck, rst_n, data_next, enable_next, data, enable (sg13g2_inv_1
                   u_clock_inv, sg13g2_dfrbpq_1 u_data, u_enable on the inverted tck)
================== ================================================================

2.1 SRAM wrapper ports
----------------------

The functional side of ``ttm_sram_1p`` has ``req``, ``we``, ``addr``,
``wdata[31:0]`` and ``rdata[31:0]``. The user drives req, we, addr and wdata
from registers. rdata is the wrapper's read register and is valid two cycles
after a read request. ``ttm_sram_2p`` has port A for reads (``rd_req``,
``rd_addr[7:0]``, ``rdata[31:0]``) and port B for writes (``wr_req``,
``wr_addr[7:0]``, ``wdata[31:0]``). Both have ``clk``, ``rst_n``,
``clock_gate_test`` for their read and compare gates, and the MBIST
side, which the MBIST controller defines together with the wrappers: the
broadcast March controls in, ``bist_en`` in, one ``fail`` line out and the
captured ``fail_bits[31:0]`` out.

3 Units
=======

3.1 adc_receiver (clk_adc)
--------------------------

================== ===== ====== ==================================================
Port               Dir   Width  Function
================== ===== ====== ==================================================
clk, rst_n         in    1      clk_adc, ADC interface reset
adc_i, adc_q       in    12     pad inputs
adc_ovr_i, ovr_q   in    1      pad inputs (port names adc_ovr_i, adc_ovr_q)
pps_in             in    1      raw pad input, synchronized inside (ttm_sync)
epoch_next         in    1      from tx_generator: chip 0 starts at the next edge
word_valid         out   1      a word was registered (every cycle out of reset)
word               out   28     FIFO word of specification section 4.1
================== ===== ====== ==================================================

3.2 sample_fifo (both)
----------------------

================== ===== ====== ==================================================
Port               Dir   Width  Function
================== ===== ====== ==================================================
wr_clk, wr_rst_n   in    1      clk_adc, ADC interface reset (adc side)
wr_en, wr_data     in    1, 28  from adc_receiver
rd_clk, rd_rst_n   in    1      clk_core, ADC interface reset (core side)
rd_en              in    1      pop
rd_valid           out   1      not empty (held low until the write side's
                                release has been synchronized back)
rd_data            out   28     head word
overflow           out   1      clk_core pulse for each overflow event
================== ===== ====== ==================================================

3.3 capture (clk_core)
----------------------

================== ===== ====== ==================================================
Port               Dir   Width  Function
================== ===== ====== ==================================================
clk, rst_n         in    1      clk_core, core reset
if_rst_n           in    1      ADC interface reset (core side)
clock_gate_test    in    1      gate test enable
fifo_valid         in    1      sample_fifo rd_valid
fifo_data          in    28     sample_fifo rd_data
fifo_pop           out   1      sample_fifo rd_en
nco_freq           in    32     CAPTURE_NCO
acq_accepting      in    1      acquisition takes a frame now
acq_enabled        in    1      CONTROL acq_enable
mbist_hold         in    1      stop writing frames (level)
sample_valid       out   1      pulse per decimated sample
sample_i, sample_q out   16     decimated sample
sample_count       out   40     its count
sample_tx          out   1      a word of its group carried the tx flag
sample_tx_pos      out   2      that word's position
sample_pps         out   1      a word of its group carried the pps flag
sample_pps_pos     out   2      that word's position
sample_ovr         out   1      a word of its group was overrange
count_now          out   40     count of the next sample (SAMPLE_COUNT)
frame_wr_en        out   1      write one frame word
frame_wr_buffer    out   1      frame buffer 0 or 1
frame_wr_addr      out   10     natural address a
frame_wr_data      out   32     {I, Q}
frame_done         out   1      pulse: frame handed over
frame_done_buffer  out   1      its buffer
frame_done_tag     out   40     its tag
frame_overrun      out   1      pulse: frame skipped while acquisition busy
mbist_dropped      out   1      pulse: a frame dropped by mbist_hold
writer_idle        out   1      no frame write in flight
================== ===== ====== ==================================================

3.4 acquisition (clk_core)
--------------------------

================== ===== ============= ===========================================
Port               Dir   Width         Function
================== ===== ============= ===========================================
clk, rst_n         in    1             clk_core, core reset
clock_gate_test    in    1             gate test enable
enable             in    1             CONTROL acq_enable
code_seed          in    10            ACQ_CODE seed
code_start         in    10            ACQ_CODE start chip
code_load          in    1             pulse: ACQ_CODE written
code_autostep      in    1             CONTROL code_autostep
frame_wr_*         in    see 3.3       frame writer, routed to the idle buffer
frame_done*        in    see 3.3       hand-over
quiesce_req        in    1             MBIST: stop at the end of the access
reinit             in    1             pulse: rerun the twiddle initializer
accepting          out   1             enabled, ready, idle and not quiesced
ready              out   1             twiddles initialized
busy               out   1             a frame is being processed
quiesce_ack        out   1             no SRAM access in flight or to come
result_valid       out   1             pulse: set published
result_tag         out   40            published tag
result_peak        out   [4:0][16:0]   per bin b (Doppler b-2)
result_lag         out   [4:0][8:0]
result_sum         out   [4:0][25:0]
frame_*            both  [3:0]         frame banks, index 2*frame+bank: req, we,
                                       addr[8:0], wdata[31:0] out, rdata in
code_*             both  [1:0]         code banks, same signals
work_*             both  [3:0]         workspace: rd_req, rd_addr[7:0] out,
                                       rdata in; wr_req, wr_addr[7:0], wdata out
twiddle_*          both  [1:0]         twiddle banks: req, we, addr[7:0], wdata
                                       out, rdata in
================== ===== ============= ===========================================

3.5 tracking (clk_core)
-----------------------

================== ===== ============= ===========================================
Port               Dir   Width         Function
================== ===== ============= ===========================================
clk, rst_n         in    1             clk_core, core reset
clock_gate_test    in    1             gate test enable
sample_*           in    see 3.3       sample_valid, sample_i, sample_q,
                                       sample_count
channel_enable     in    [C-1:0]       CONTROL channel enables
ch_seed            in    [C-1:0][9:0]  CH_CODE seed
ch_start_chip      in    [C-1:0][9:0]  CH_CODE start chip
ch_start_count     in    [C-1:0][31:0] CH_START
ch_carrier         in    [C-1:0][31:0] CH_CARRIER
ch_code_freq       in    [C-1:0][31:0] CH_CODE_FREQ
ch_gains           in    [C-1:0][27:0] CH_GAINS
ch_lock_thr        in    [C-1:0][31:0] CH_LOCK_THR
epoch_valid        out   1             pulse: one epoch record
epoch_channel      out   2
epoch_count        out   40
epoch_fraction     out   16
epoch_lock         out   2             {carrier_lock, code_lock}
ch_running         out   [C-1:0]
ch_code_lock       out   [C-1:0]
ch_carrier_lock    out   [C-1:0]
ch_q               out   [C-1:0][15:0] last q
ch_carrier_now     out   [C-1:0][31:0]
ch_prompt          out   [C-1:0][31:0] last prompt envelope, saturated
================== ===== ============= ===========================================

3.6 timestamp (clk_core)
------------------------

================== ===== ======= =================================================
Port               Dir   Width   Function
================== ===== ======= =================================================
clk, rst_n         in    1       clk_core, core reset
clock_gate_test    in    1       gate test enable
epoch_*            in    see 3.5
pps_valid          in    1       from pps_unit
pps_count          in    40
pps_fraction       in    16
sample_valid       in    1       from capture
sample_tx          in    1
sample_tx_pos      in    2
sample_count       in    40
read_lo            in    1       pulse: RECORD_LO read (copy and pop)
record             out   64      read register
record_valid       out   1       FIFO not empty
overflow           out   1       pulse: a record was dropped
================== ===== ======= =================================================

3.7 pps_unit (clk_core)
-----------------------

================== ===== ====== ==================================================
Port               Dir   Width  Function
================== ===== ====== ==================================================
clk, rst_n         in    1      clk_core, core reset
sample_valid       in    1      from capture
sample_pps         in    1
sample_pps_pos     in    2
sample_count       in    40
pps_out_phase      in    23     PPS_OUT_PHASE
pps_valid          out   1      pulse: 1PPS record
pps_count          out   40
pps_fraction       out   16
pps_out            out   1      register, to the pad
================== ===== ====== ==================================================

3.8 tx_generator (clk_adc)
--------------------------

================== ===== ====== ==================================================
Port               Dir   Width  Function
================== ===== ====== ==================================================
clk, rst_n         in    1      clk_adc, core reset of the adc domain
tx_enable          in    1      CONTROL tx_enable (clk_core), synchronized inside
seed               in    10     TX_CODE seed, static while enabled
mod_chip           out   1      register
mod_epoch          out   1      register
mod_tx_en          out   1      register
epoch_next         out   1      chip 0 starts at the next clk_adc edge
================== ===== ====== ==================================================

3.9 host_interface, jtag_tap and mbist_controller
-------------------------------------------------

These are connected only to ttm_core's glue, to each other and to the
wrappers, and are defined together with ttm_core. host_interface holds the
register file of the interface specification and the result holding
registers. jtag_tap drives ``tdo_data_next`` and ``tdo_enable_next`` into
ttm_tdo_register, ``mbist_request`` (a level, synchronized in clk_core by the
controller) and ``scan_config[2:0]`` (capture select, clock-gate force,
scan-out enable). mbist_controller drives ``quiesce_req``, ``bist_en``, the
broadcast March controls, ``reinit``, ``busy`` and the status word of the
MBIST_STATUS register.
