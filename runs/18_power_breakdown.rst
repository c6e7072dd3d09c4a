.. ============================================================================
.. 18_power_breakdown.rst : workload power of release 1.2 broken down
.. ============================================================================

======================================
Run 18: Power Breakdown of Release 1.2
======================================

Release 1.2 takes 83.29 mW in the sustained workload (run 17, sign-off power
at the typical corner, 4.218 ms of the chip testbench's workload run on the
final netlist with extracted parasitics). This record splits that figure
before any change. It reads run 17's own release folder, which was built
from a fresh clone of commit 98588f4: the per-instance power table, the
clock network list and the activity that the sign-off wrote, and the final
netlist and typical SPEF. ``flow/power_breakdown.py`` (committed with this
record) sums the instances. Registers keep their RTL names, so they are
charged by name. A cell without a name of its own is charged to the units
of the nearest named cells that it feeds, or else of those that feed it.
Clock buffers and gates are charged to the units of their sinks in the same
way. The macro access counts come from the workload run on release 1.2's RTL with
a counting monitor bound to the SRAM wrappers (``make access-count``, table in
runs/reports/access_run18.txt). Release 1.1's patch adds only the test_mode
gate, which the workload never raises.

1 Groups
========

The sign-off's own groups are given below. The per-instance sums match them
to within 0.01 mW.

============== ========== ======
Group          Power (mW) Share
============== ========== ======
Clock network  17.64      21.2%
Registers      28.98      34.8%
Logic          10.96      13.2%
SRAM macros    25.56      30.7%
Pads           0.15       0.2%
Total          83.29
============== ========== ======

Internal power is 66.00 mW, switching 17.28 mW and leakage 0.02 mW.
Registers and their clock network together take 46.6 mW, over half of the
total, although the design's logic switches little: 10.96 mW.

2 Units
=======

The table gives each unit's share, with its clock buffers and gates, its
registers and its logic. The SRAM wrappers hold each macro's read register
and its MBIST compare.

========================== ====== ========== ===== ======
Unit                       Clock  Registers  Logic Total
========================== ====== ========== ===== ======
Acquisition, lane 0        0.94   2.44       3.06  6.44
Acquisition, lane 1        0.97   2.40       3.00  6.37
Bank router                1.15   2.42       2.67  6.23
Peak finder                0.89   1.19       0.25  2.33
Frame router               0.53   0.72       0.09  1.34
FFT sequencer              0.43   0.69       0.02  1.15
Twiddle initializer        0.37   0.60       0.01  0.97
Code segment               0.11   0.14       0.00  0.25
Acquisition, other         0.97   1.65       0.00  2.63
Capture, half-band filter  2.01   3.11       0.30  5.41
Capture, mixer             0.60   1.29       0.42  2.31
Capture, writer and other  0.39   0.71       0.02  1.12
ADC receiver, sample FIFO  0.23   0.37       0.06  0.66
Tracking, channel 0        0.90   0.93       0.26  2.09
Tracking, channel 1        0.83   0.97       0.32  2.12
Tracking, sequencer, other 0.58   0.51       0.02  1.11
Timestamps                 0.29   0.11       0.00  0.40
Host interface and SPI     2.27   4.08       0.01  6.36
PPS and transmit           0.13   0.22       0.00  0.35
TAP and MBIST              0.16   0.07       0.01  0.23
SRAM wrappers (12)         2.69   4.36       0.43  7.48
========================== ====== ========== ===== ======

The host interface takes 6.36 mW although the host writes 15 registers in
the whole run: its 437 setting registers and 300 result holding registers
sit on the free-running clock. The half-band filter takes 5.41 mW for delay
lines that move once in 6 and once in 12 cycles. The twelve wrappers take
7.48 mW, mostly for fail-capture registers that change only in MBIST.

3 Macros
========

The table gives each macro's power and the duty of its memory enable over
the run (from the sign-off's activity), and the accesses per frame counted
by the monitor, against the count that the algorithm needs.

================ ========== ====== ========== ========== ========== ==========
Macro            Power (mW) MEN    Reads      Needed     Writes     Needed
================ ========== ====== ========== ========== ========== ==========
work_bank0 to 3  4.64 each  61.9%  17,408     17,408     17,408     17,408
                            A, B   each       each       each       each
twiddle_bank0    2.13       66.5%  18,688     1,927      0          0
twiddle_bank1    1.97       61.0%  17,152     1,669      0          0
code_bank0, 1    0.66 each  10.9%  2,560 each 2,560 each 512 each   512 each
frame banks (4)  0.39 each  7.3%   1,536 mean 1,536 mean 512 each   512 each
================ ========== ====== ========== ========== ========== ==========

The counts are means over the 17 complete frames of the workload (24,574
cycles each). A frame bank is read only in the frames that process its
buffer, 3,072 times, so its mean depends on the count of frames. The frame,
code and workspace banks make exactly the accesses that the algorithm needs:
1,024 capture writes, stage 1 and the product reading the frame, stage 10
writing the spectra, and the workspace read and written once in every other
stage. Their 25.56 mW cannot fall much without a different algorithm.

The twiddle banks make ten times the reads that the algorithm needs, 35,840
against 3,584 a frame, because each lane reads its twiddle for every
butterfly (512 reads in every stage of every transform) while a stage of a
1,024-point transform needs 256, 128 and down to 1 distinct words. In every
two-lane stage but two, both banks read the same address in the same cycle,
and in the last stage of each transform every read repeats the word before.
Reading each word once would save most of the twiddle banks' 4.10 mW, but it
changes the order in which the lanes take their butterflies, which the
workspace bank rule depends on.

4 Clock gating
==============

Release 1.2 has 77 clock gates. The two root gates are held open in
function, so 3,433 clk_core registers run on every edge. The acquisition
datapath gate is open in 79% of cycles and carries 1,820 registers. The
record FIFO, tracking and MBIST gates are open in under 25% of cycles. The
table gives the main gates.

========================================= ====== ========= ===========
Gate                                      Duty   Registers Power (mW)
========================================= ====== ========= ===========
clk_core root (held open)                 100%   3,433     16.88
acquisition datapath                      79.4%  1,820     9.86
clk_adc root (held open)                  100%   315       0.25
tracking channel 0 and 1, per channel     93.1%  110       0.49
tracking accumulators, per channel        21.0%  192       0.31
timestamp entries, 16                     0.0%   61 each   0.00
MBIST controller                          0.0%   141       0.02
========================================= ====== ========= ===========

On the clocks that are open in over half of the cycles, 5,856 registers take
28.01 mW. Of that, 16.39 mW falls on registers whose output changes in under
5% of the cycles. The largest groups are given below, with the mean number
of output changes per bit and cycle.

============================================ ==== ========== =========
Registers                                    Bits Power (mW) Changes
============================================ ==== ========== =========
acquisition result_sum, result_peak, lag,    300  1.39       0.00001
tag
host hold_sum, hold_peak, hold_lag, hold_tag 300  1.39       0.00001
host channel settings (ch_*)                 352  1.82       0.00000
peak finder stored_sum, stored_peak, lag     208  0.76       0.00001
half-band delay lines (u_odd, x_odd, even)   384  1.66       0.02 to 0.03
wrapper fail_bits, 12 macros                 384  2.00       0.00000
frame_router frame_wdata                     128  0.53       0.009
single-port read registers, 8 macros         256  1.14       0.03 to 0.22
============================================ ==== ========== =========

An idle register on the free clock takes about 5.2 uW for its clock pin
alone (ch_lock_thr, 64 bits, 0.331 mW).

5 Clock trees
=============

clk_core's tree has 1,921 buffers and 76 gates over up to 21 levels for
9,181 sinks, and takes 17.41 mW. The table gives its levels from the pad.

===== ======= ===== ===== ========== ======== ========
Level Buffers Gates Sinks Power (mW) Wire pF  Pin pF
===== ======= ===== ===== ========== ======== ========
1-13  67      5     0     1.32       3.02     0.79
14    40      27    0     0.53       0.50     0.53
15    67      17    0     0.75       0.78     0.78
16    138     8     0     1.81       2.46     1.58
17    493     13    0     5.83       5.10     4.90
18    894     3     2,032 6.47       9.87     13.71
19    158     0     5,835 0.41       13.22    18.48
20-21 52      0     1,314 0.23       2.69     4.28
All   1,921   76    9,181 17.41      37.67    45.09
===== ======= ===== ===== ========== ======== ========

Every leaf cluster holds at most 8 sinks, the fanout limit of the kit's
Liberty, so the count of leaf drivers (about 1,050) is close to its least,
9,181 / 8. All leaf drivers are sg13g2_buf_8 (1,607 buf_8 in all, 12.94 mW,
and 267 buf_16, 4.17 mW). A leaf net carries about 35 fF (13.2 pF of wire and
18.5 pF of pins over about 900 nets), which sg13g2_buf_2 drives well within
its table. The kit's typical Liberty gives about 0.040 pJ of internal energy
for each edge of buf_8 and 0.010 pJ for buf_2, so a buf_2 leaf would take
about a quarter of the leaf's internal power. clk_adc's tree (82 buffers,
323 sinks) takes 0.20 mW and tck's 0.03 mW.

Insertion at the slow corner is 3.60 to 3.87 ns for clk_core, with 0.271 ns
of skew against the 0.300 ns limit (run 17's clock-tree report).

6 Changes
=========

The figures point at the registers and their clocks rather than the logic or
the macros. The changes below follow from them. Their estimates together
come to well over the 8.39 mW that the goal needs.

============================================== ===================================== ===========
Change                                         Cause removed                         Saving (est.)
============================================== ===================================== ===========
Clock gates on eleven register groups          idle registers on free-running        18.8 mW
(specification section 2.3)                    clocks (16.4 mW of quiet registers)
Write data, pair and CORDIC registers load     logic and SRAM input pins switching   small
only when used                                 on unused data
Leaf clock buffers of sg13g2_buf_2             buf_8 at about 35 fF leaf loads       up to 5 mW
============================================== ===================================== ===========

The macros take 30.7% of the power, but the algorithm sets most of their
accesses (section 3). Changing the SRAM access schedule, such as reading each
twiddle word once for all the butterflies that share it, would touch the
butterfly pipeline and its bank conflict rule, so it is held back unless the
changes above fall short.

7 Not covered
=============

The activity is that of a zero-delay run, so glitch power is left out, as the
sign-off notes. The macros' figures rest on the kit's typical SRAM Liberty
and are estimates. The attribution of unnamed logic cells follows
connectivity and is an estimate for cells shared by two units.
