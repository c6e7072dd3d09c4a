.. ============================================================================
.. integration.rst : integration notes of Kilkeelo-TTM
.. ============================================================================

=====================================
Kilkeelo-TTM Integration Notes
=====================================

1 Design
========

Kilkeelo-TTM is delivered as one flat chip, ``ttm_chip``, with its pad ring,
seal ring, bond pads and metal fill, in IHP SG13G2. The die is 2.72 x 2.96 mm
and carries 78 pads, 54 for signals and 24 for supplies. The core runs at
120 MHz from clk_core and takes ADC words on clk_adc. Full scan runs from the
test pins, and a TAP on tck starts MBIST and sets the scan configuration.
Chip ports, the SPI protocol and the registers are given in the interface
specification (Kilkeelo-TTM Interface, sections 2 to 5), and the modes in the
chip specification (Kilkeelo-TTM Ranging Modem, section 3).

The layout handed off is release 2.5. It rebuilds release 2.4 on a
floorplan that places neighbouring macros in a row 1.92 um apart, because
abutted SRAMs broke the kit's rules M3.a, M3.b and M1.b (review finding
C41). Its function, pads, pin order, ECOs and pattern set are release
2.4's, and the ECOs of releases 2.2 and 2.4 are applied to the new base
layout by the same scripts, with the same numbers of cells added and nets
rerouted (run 36).

Release 2.4 is a functional ECO on release 2.2's routed database. A
tracking channel takes a code epoch only at the sample to which an advance
brought P = 0, and STATUS bit 12 is set only when an MBIST
run stops a frame that acquisition takes (review findings C39 and C40). One
sg13g2_o21ai_1 and one sg13g2_inv_1 in each of the two channels and one
sg13g2_a21o_1 in front of the drop flag were placed beside the cells that
they drive, every other cell kept its place, and only the 14 nets whose pins
changed were routed again (run 34). Release 2.4 keeps the production pattern
set of release 2.3 (section 7.5).

Release 2.2, on which it is made, is a functional ECO on release 2.1's
routed database. It holds every SRAM port's memory enable at 0 while
test_mode and scan_en are 1, so no macro reads or writes at a shift edge
(review findings C16 and C17, section 7.3). Three sg13g2_nand2_2 hold gates
and one sg13g2_and2_1 in front of each of the 16 enable pins were placed in
free sites, every other cell kept its place, and only the 41 nets whose pins
changed were routed again (run 27). The RTL change of each ECO is a patch in
eco/, and the base flow builds release 2.1's function, on release 2.5's
floorplan.

Release 2.1 is release 2.0 with one supply
strap narrowed to the kit's slit rule (review finding C15). Release 2.0 is a
new implementation of the same chip by the base flow, from synthesis to
metal fill. Its die, pads, pin order,
macro rows, modes, constraints and scan structure are those of release 1.2.
The changes of the two ECO releases are now part of the sources. ttm_core
holds the BIST select pins of every SRAM at 0 while test_mode is 1
(sram_bist_en = bist_en AND NOT test_mode, section 7.4), which synthesis maps
to one gate, and the north and south supply straps are drawn right after the
power grid, the same 8 straps, with 116 TopVia2 cuts in release 2.1
(section 3.2).

Release 2.0 was made to recover workload power. The RTL adds the clock gates
of the chip specification (section 2.3), and the clock trees use
sg13g2_buf_2 leaf drivers (section 4). The sustained workload took 83.29 mW
on release 1.2 and takes 60.16 mW on release 2.0, against a goal of 74.9 mW
(runs 18 to 20, estimates at the typical corner). The layout holds 55,302
synthesized and 72,071 placed cells. Cells and macros fill 52.2% of the
L-shaped core (``make check-floorplan`` on
release 2.0's placed DEF).

The record run of the sign-off on release 2.0's layout ended in SIGNOFF PASS
with 29 checks passed and none failed (run 20). Every own check of that run
passed except the IR table's planted fault, which the lower power let pass
and which has since been made stronger (section 3.2). The release run of a
rebuild from a fresh clone of commit 2142080 passed as well, with 30 checks
and the same figures (run 21). Release 2.1 passed its release run from a
fresh clone of commit ba09739 with the same 30 checks and figures, and its
netlist is release 2.0's (run 26). Figures below without a release are those
of release 2.0 in run 20, which release 2.1 repeats, and each figure of an
earlier release names its run.

Releases 1.0 to 1.2 stand as they were built. Release 1.0 is the layout of
run 11, built by the base flow. Release 1.1 added the BIST select gate as a
functional ECO on release 1.0's routed database (one sg13g2_nor2b_1,
u_core/sram_bist_en_gate, and four nets routed again), and release 1.2 added
the north and south supply straps as a metal-only ECO on release 1.1's. The
three are rebuilt from commit 98588f4 with ``make signoff
SIGNOFF_ARGS=--release``, whose release run passed for release 1.2 (run 17).
Their ECO configurations and make targets are not on the main branch.

2 Die and Pad Ring
==================

2.1 Die
-------

Coordinates are in um from the south-west corner of the die. From each die
edge inwards lie the 70 um seal-ring offset, the 70 um bond pads, the 180 um
pad cells and 40 um for the core ring, so the core box starts 360 um in. The
sizes are listed below.

======================= ===================================== ===============
Quantity                Value                                 Source
======================= ===================================== ===============
Die                     2720 x 2960 um                        flow settings
Core box                (360, 360) to (2360, 2600)            flow settings
Notch, reserved         (1640, 360) to (2360, 1110)           flow settings
Pad cell                80 um wide, 180 um deep               pad ring script
Corner cell             180 x 180 um (sg13g2_Corner)          pad ring script
Bond pad                70 x 70 um, centre 105 um from the    final DEF
                        die edge, on the pad's centre line    (run 11)
Pad pitch               100.87 um west, 110.48 um east,       pad ring script
                        138.67 um north, 109.47 um south
======================= ===================================== ===============

2.2 Pad cells and board loads
-----------------------------

The pad cells and the board conditions that the constraints assume for each
kind of pad are given below. The gaps between pads are closed by the kit's
pad fillers.

=========== ===================================== ===== ===================================
Use         Pad cell                              Pads  Board condition
=========== ===================================== ===== ===================================
Inputs      sg13g2_IOPadIn                        39    driven as by sg13g2_buf_4 (pin X)
Outputs     sg13g2_IOPadOut16mA                   14    10 pF
tdo         sg13g2_IOPadTriOut16mA                1     2 pF (one device input, short
                                                        trace)
Core supply sg13g2_IOPadVdd, sg13g2_IOPadVss      6, 6
Pad supply  sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss  6, 6
=========== ===================================== ===== ===================================

The output pads' library allows at most 15 pF, which the electrical check
holds at every corner (run 20). tdo must stay at the lighter load, because its
output budget leaves only 0.050 ns at the slow corner (section 9.3).

2.3 Pad order
-------------

Each edge spreads its pads evenly. The four tables give the pads in order and
the centre of each bond pad along its edge, computed from the pad ring script
and found the same in the final DEF of run 11.

The west edge holds the pads below, from south to north, with the bond pads
at x = 105.

==== ============ ======= ==== ============ =======
Site Pad          y (um)  Site Pad          y (um)
==== ============ ======= ==== ============ =======
1    IOVSS        370     13   scan_en      1581
2    stat[0]      471     14   trst_n       1682
3    stat[1]      572     15   tck          1783
4    stat[2]      673     16   tdo          1883
5    stat[3]      774     17   tms          1984
6    VSS          875     18   tdi          2085
7    stat[4]      976     19   IOVDD        2186
8    stat[5]      1077    20   spi_sclk     2287
9    stat[6]      1177    21   spi_cs_n     2388
10   stat[7]      1278    22   spi_mosi     2489
11   VDD          1379    23   spi_miso     2590
12   test_mode    1480
==== ============ ======= ==== ============ =======

The north edge holds the pads below, from west to east, with the bond pads at
y = 2855.

==== ============ ======= ==== ============ =======
Site Pad          x (um)  Site Pad          x (um)
==== ============ ======= ==== ============ =======
1    IOVDD        389     9    IOVSS        1499
2    IOVSS        528     10   pps_out      1637
3    VDD          667     11   irq          1776
4    VSS          805     12   VDD          1915
5    rst_n        944     13   VSS          2053
6    pps_in       1083    14   IOVDD        2192
7    IOVDD        1221    15   IOVSS        2331
8    clk_core     1360
==== ============ ======= ==== ============ =======

The south edge holds the pads below, from west to east, with the bond pads at
y = 105.

==== ============ ======= ==== ============ =======
Site Pad          x (um)  Site Pad          x (um)
==== ============ ======= ==== ============ =======
1    VDD          375     11   adc_i[7]     1469
2    VSS          484     12   adc_i[6]     1579
3    IOVDD        594     13   adc_i[5]     1688
4    IOVSS        703     14   adc_i[4]     1798
5    VDD          813     15   adc_i[3]     1907
6    VSS          922     16   adc_i[2]     2017
7    adc_i[11]    1032    17   adc_i[1]     2126
8    adc_i[10]    1141    18   adc_i[0]     2236
9    adc_i[9]     1251    19   clk_adc      2345
10   adc_i[8]     1360
==== ============ ======= ==== ============ =======

The east edge holds the pads below, from south to north, with the bond pads
at x = 2615.

==== ============ ======= ==== ============ =======
Site Pad          y (um)  Site Pad          y (um)
==== ============ ======= ==== ============ =======
1    adc_q[0]     375     12   adc_q[11]    1590
2    adc_q[1]     486     13   adc_ovr_i    1701
3    adc_q[2]     596     14   adc_ovr_q    1811
4    adc_q[3]     707     15   mod_chip     1922
5    adc_q[4]     817     16   mod_epoch    2032
6    adc_q[5]     928     17   mod_tx_en    2143
7    adc_q[6]     1038    18   VDD          2253
8    adc_q[7]     1149    19   VSS          2364
9    adc_q[8]     1259    20   IOVDD        2474
10   adc_q[9]     1370    21   IOVSS        2585
11   adc_q[10]    1480
==== ============ ======= ==== ============ =======

The ADC pads face the ADC on the south-east corner, with clk_adc at the east
end of the south edge. adc_i[3:0] and adc_q[3:0] also carry the scan inputs,
and stat[7:0] the scan outputs (section 7.2).

3 Supplies
==========

3.1 Voltages
------------

The core and the SRAM arrays run on VDD, and the pad ring on IOVDD. The
voltages are those of the kit's IO library corners, which the sign-off
configuration times, and they are listed below with the pads of each net.

====== ===== =========================== ======= ============================
Net    Pads  West, north, south, east    Nominal Timed corners
====== ===== =========================== ======= ============================
VDD    6     1, 2, 2, 1                  1.2 V   1.08 V slow, 1.20 V typical,
                                                 1.32 V fast
VSS    6     1, 2, 2, 1                  0 V
IOVDD  6     1, 3, 1, 1                  3.3 V   3.0 V slow, 3.3 V typical,
                                                 3.6 V fast
IOVSS  6     1, 3, 1, 1                  0 V
====== ===== =========================== ======= ============================

The slow corner is at 125 C, the typical one at 25 C and the fast one at
-40 C. No order of the two supplies at power-up has been set for this chip.

3.2 Power grid and IR drop
--------------------------

A core ring on TopMetal1 and TopMetal2 (5 um wide, 2 um apart) carries VDD
and VSS around the core. The grid inside uses Metal1 rails, Metal5 straps at
a 30.24 um pitch that also join the macros' Metal4 supply bars, and TopMetal1
and TopMetal2 straps at a 75.6 um pitch. The core ring is strapped to the pad
ring's supply bus on the west edge (44 VDD and 45 VSS straps on TopMetal2)
and on the east edge (40 and 41). Each of the four VDD and four VSS pads of
the north and south edges also has a 30 um strap of its own to the ring, on
TopMetal2 for VDD and on TopMetal1 with 116 TopVia2 cuts in all for VSS
(chip specification, section 8). Release 1.2 added these straps by ECO, and
release 2.0 draws them right after the power grid. A strap that takes in a
stripe of its own net gives up the same width on its far side, so that no
strap is wider than the 30 um that the kit's slit rule allows (release 2.1,
118 cuts before).

Static IR drop must stay at or below 1.6% per rail (19.2 mV) at each mode's
own power, which is 2% at 1.25 times that power (chip specification,
section 8). The table gives the drop of each mode on release 2.2's layout
(runs 28 and 29), fed at the supply pads, with the typical Liberty (1.20 V,
25 C).
The func row is the sign-off command's figure at the sustained workload. The
shift and MBIST rows come from the mode analysis (``make ir-modes``) on
activity of the routed netlist. Every figure is an estimate, since it rests
on typical models alone.

====== ========================================= ======= ======= ================ ================
Mode   Activity window                           Power   Grid    VDD drop         VSS drop
                                                 (mW)    load
                                                         (mW)
====== ========================================= ======= ======= ================ ================
func   sustained workload (sign-off)             60.2    60.0    4.67 mV (0.39%)  5.15 mV (0.43%)
shift  last 64 shifts of random data at 25 MHz   51.6    40.3    3.06 mV (0.26%)  3.21 mV (0.27%)
       (2.56 us)
mbist  240 clk_core cycles of the second March   63.2    63.2    4.97 mV (0.41%)  5.49 mV (0.46%)
       element (2.0 us)
====== ========================================= ======= ======= ================ ================

The grid load leaves out the pads' own power, which in shift includes the
stat outputs toggling into 10 pF. In shift, release 2.1 took 57.3 mW with a
grid load of 46.0 mW and a VSS drop of 0.30% (run 26), since every macro
accessed at every shift edge. The hold of release 2.2 saves 5.7 mW there,
and the other modes are unchanged. Release 1.2 gave 0.55%, 0.30% and 0.57%
on VSS at its higher power (run 17).

The mode analysis is checked by a planted fault (``make ir-modes-fault``),
which leaves out the TopMetal2 VDD straps of the west, north and south edges
and the TopMetal2 VDD stripes over the north half of the core. The MBIST drop
must then exceed the limit, and it reaches 1.70% on the layouts of run 20
and of release 2.2 (run 29). The
straps alone, the fault used up to release 1.2, gave 1.49% in run 20 and
were not caught, because the power is lower.

Each net carries 50.0 mA at the workload. The table gives the current of
each supply pad in the sign-off's analysis of the workload (``make
pad-currents``, run 28), which rests on the typical corner and is an
estimate as well. Release 2.1's currents differ by 0.01 mA at most.

====== ======== ======== ======== ======== ======== ========
Net    West     North    North    South    South    East
====== ======== ======== ======== ======== ======== ========
VDD    11.93 mA 12.85 mA 8.46 mA  3.28 mA  4.04 mA  9.46 mA
VSS    10.42 mA 13.37 mA 7.86 mA  2.21 mA  4.24 mA  11.93 mA
====== ======== ======== ======== ======== ======== ========

The north columns are pads n0 and n1 and the south columns s0 and s1, each
from west to east.

4 Clocks
========

Three clocks enter on pads, and they are asynchronous to each other outside
scan shift. The table gives their sources and periods.

========= =========== ============= ============= ===================================
Clock     Pad         Mission       Scan shift    Source
========= =========== ============= ============= ===================================
clk_core  north,      120 MHz       25 MHz        oscillator on the board, at least
          centre      (8.333 ns)    (40 ns)       5 times clk_adc in every use
clk_adc   south, east 20 MHz        25 MHz        the ADC, forwarded with its data
          end         (50 ns)       (40 ns)
tck       west        10 MHz        10 MHz        JTAG controller or tester
                      (100 ns)      (100 ns)
========= =========== ============= ============= ===================================

The ratio of 5 between clk_core and clk_adc covers any pair of oscillators
within 9% of nominal. In shift the tester drives clk_core and clk_adc at
40 ns from their own pads, in phase. spi_sclk is not a clock of the chip,
since the SPI pins are oversampled in clk_core (up to 10 MHz).

Each clock has a tree of its own from its pad, built to a skew bound of
0.15 ns with sg13g2_buf_2 leaf drivers (run 19). The clock-tree report of
run 20 (``make clock-report``) gives the figures below, read with the
maximum-capacitance SPEF at the slow corner and the minimum one at the fast
corner. They are the same in every mode. The skew limit is 300 ps or 2% of
the period, whichever is larger, which makes it 0.800 ns for clk_core and
clk_adc in shift.

======== ====== ============== ============== ============= ==================
Clock    Sinks  Insertion,     Insertion,     Skew, slow    Limit (ns)
                slow (ns)      fast (ns)      and fast (ns)
======== ====== ============== ============== ============= ==================
clk_core 9,165  3.616 to 3.891 1.535 to 1.701 0.275, 0.166  0.300, 0.800 shift
clk_adc  315    1.936 to 2.008 0.822 to 0.850 0.072, 0.028  1.000, 0.800 shift
tck      68     1.147 to 1.621 0.469 to 0.690 0.475, 0.221  2.000
======== ====== ============== ============== ============= ==================

The clk_core skew leaves 25 ps against its limit at the slow corner. The
earliest tck sinks are the TDO registers, which are clocked from the tck pad
by their own inverter ahead of the TAP's tree, and that offset makes up most
of the tck skew. The slowest clock slew is 0.339 ns (clk_core, slow corner).
These insertion delays lie inside the port budgets, which count from the
clock's edge at its pad (section 6).

5 Resets
========

rst_n resets the clk_core and clk_adc domains. It asserts at once and is
released through a reset synchronizer in each domain. trst_n resets the TAP
alone, including SCAN_CFG and the MBIST request, with no synchronizer, so TMS
must be high while it is released. The minimum lengths are below (chip
specification, section 2.2).

============== ============== ==============================================
Reset          Minimum length Condition
============== ============== ==============================================
rst_n          400 ns         clk_adc running (8 clk_adc periods)
trst_n         100 ns         TMS held high while it is released
ADC interface  400 ns         CONTROL bit 1, clk_adc running
============== ============== ==============================================

At power-up both resets are held low with the clocks running. trst_n is
released with TMS high, so that the TAP stays in Test-Logic-Reset, and rst_n
is released after its 400 ns. The host then reads STATUS until acq_ready
(bit 0, also on stat[0]) is set, which shows that the twiddle banks are
initialized, before it enables acquisition. This sequence brings the routed
netlist of run 20 from unknown flop states to known outputs and a
high-impedance tdo within 5 us (netlist reset simulation, from X and from two
random start states). While the core is in reset, SPI writes are ignored and
reads return zero.

In the scan modes (test_mode = 1) the reset synchronizers are bypassed and
rst_n resets the registers directly. The tester must then move rst_n only
while the clocks are stopped.

6 Board Loads and Port Budgets
==============================

The constraints assume the board below for every port.

================================ ============================================
Assumption                       Value
================================ ============================================
Input drive                      sg13g2_buf_4 equivalent (pin X), every input
Output load                      10 pF, every output but tdo
tdo load                         2 pF (one device input, short trace)
Setup and hold uncertainty       0.25 ns and 0.05 ns, every clock
On-chip variation                5% derate, early and late
================================ ============================================

The port budgets are given below. Each delay counts from the rising edge of
the reference clock at its pad and therefore includes the clock tree's
insertion delay. A bound marked "crossing" is a maximum delay of one functional
clk_core period (8.333 ns) with no hold check, since the board reads or
drives such a port with no clock of the chip.

======================== ============= =========== ======== ======== ==========================================
Ports                    Modes         Reference   Min (ns) Max (ns) Meaning
======================== ============= =========== ======== ======== ==========================================
adc_i, adc_q, adc_ovr_i, func,         clk_adc     2.0      20.0     the ADC changes its outputs 2 to 20 ns
adc_ovr_q                capture,                                    after the edge
                         mbist, jtag
adc_i, adc_q, adc_ovr_*, shift         clk_core    0.0      16.0     the tester drives scan data 0 to 16 ns
scan_en                                and clk_adc                   after the shift edge
mod_chip, mod_epoch,     all           clk_adc     0.0      20.0     the modulator samples on the next edge
mod_tx_en                                                            with up to 20 ns of setup and no hold
tdi, tms                 all           tck         0.0      40.0     change 0 to 40 ns after the rising tck
tdo                      all           tck         0.0      45.0     launched on the falling edge, 5 ns from
                                                                     the tck pad to valid data
stat[7:0]                shift         clk_core    0.0      18.0     chain tails, sampled on the next edge
                                       and clk_adc                   with up to 18 ns of setup
stat[7:0]                func,         none        crossing          status, read as levels
                         capture,
                         mbist, jtag
spi_sclk, spi_cs_n,      all           none        crossing          to the first synchronizer stage
spi_mosi, pps_in
rst_n, trst_n            all           none        crossing          from the pad
spi_miso, irq, pps_out   all           none        crossing          from the register to the pad
======================== ============= =========== ======== ======== ==========================================

The worst slack of each kind of budget over the five modes is given below
(run 20, sign-off timing).

=========== ================ ========== ===========================
Budget      Worst slack (ns) Port       Mode and corner
=========== ================ ========== ===========================
Input max   +1.907           adc_q[0]   shift, slow
Input min   +0.135           adc_q[1]   shift, fast
Output max  +0.050           tdo        every mode, slow
Output min  +2.437           mod_chip   every mode, fast
=========== ================ ========== ===========================

The SPI frame, the 200 ns between frames and the sampling edges are given in
the interface specification, section 3.

7 Test Access
=============

7.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0001. tdo changes on the falling edge of tck and is high impedance
outside Shift-DR and Shift-IR. The instructions are listed below.

============ ====== ======= ======================================================
Instruction  Code   DR bits Use
============ ====== ======= ======================================================
IDCODE       0001   32      reads 0x7A11_0001, selected by trst_n and by
                            Test-Logic-Reset
MBIST_RUN    1000   1       requests a memory self-test at the first rising edge
                            of tck in Run-Test/Idle
MBIST_STATUS 1001   48      result of the last self-test (section 7.6)
SCAN_CFG     1010   3       capture domain, clock-gate force, scan-out enable
BYPASS       1111   1       bypass, as is every unused code
============ ====== ======= ======================================================

In normal operation test_mode and scan_en are tied low on the board, which
the functional constraints assume. trst_n is the only reset of the TAP and of
SCAN_CFG and must be asserted at power-up as in section 5.

7.2 Scan chains
---------------

Full scan uses eight chains stitched by placement and balanced to within
2 flops. Chain k takes its input on adc_i[k] (k = 0 to 3) or adc_q[k-4]
(k = 4 to 7) and gives its tail on stat[k] while test_mode and the SCAN_CFG
scan-out enable are 1. The chains of release 2.0 are listed below, as the
chain check and the pattern runs traced them through the routed netlist
(run 20). Positions count from the head of the chain (position 0).

===== ========= ========= ====== ===================== ======================
Chain Scan in   Scan out  Length clk_adc flops         Lockup latch
===== ========= ========= ====== ===================== ======================
0     adc_i[0]  stat[0]   1,181  positions 0 to 305    between 305 and 306
1     adc_i[1]  stat[1]   1,180  none                  before position 0
2     adc_i[2]  stat[2]   1,180  none                  before position 0
3     adc_i[3]  stat[3]   1,180  none                  before position 0
4     adc_q[0]  stat[4]   1,180  none                  before position 0
5     adc_q[1]  stat[5]   1,181  none                  before position 0
6     adc_q[2]  stat[6]   1,181  none                  before position 0
7     adc_q[3]  stat[7]   1,180  none                  before position 0
===== ========= ========= ====== ===================== ======================

Chain 0 alone crosses domains. Its 306 clk_adc flops come first, then its
lockup latch, then 875 clk_core flops. Each of the other seven chains holds
clk_core flops alone, and its one lockup latch sits between the scan-in pad
and the head flop. All eight latches (sg13g2_dllrq_1) are clocked by clk_adc
and add no shift cycle. The chains hold 9,443 flops, of which 9,137 are
clocked by clk_core and 306 by clk_adc. The TAP's flops, the TDO registers
and the first stage of every synchronizer are not on them.

The chain check of the final layout (``make check-scan-final``) reads the
routed DEF and follows the hold-repair delay cells. It gives the figures
below (run 20).

================== ====================================================
Figure             Routed layout
================== ====================================================
Flops on chains    9,443
Chains             8, of 1,180 to 1,181 flops
Lockup latches     one a chain
Longest hop        188.2 um, u_core/u_capture/u_halfband/first_sum[4] to
                   first_sum[0]
================== ====================================================

The order of the chains changes with every placement. The crossing chain was
chain 4 on release 1.0 (run 11) and chain 5 on the run 09 layout. The chain
report (build/flow/scan_chains.txt) and the expected responses must therefore
come from the layout under test. The report gives each chain's length,
lockup count and end flops.

7.3 Scan protocol
-----------------

SCAN_CFG selects the capture domain in bit 0 (0 clk_core, 1 clk_adc), forces
the clock gates on in bit 1 and enables the scan outputs in bit 2. trst_n
sets it to 100 (binary), and Test-Logic-Reset leaves it unchanged. Shifting
leaves it alone, since it is not on a chain. A scan test runs as follows:

1. MBIST runs to its end in the mission mode, with test_mode and scan_en at
   0 and both clocks at their mission periods. rst_n and trst_n are pulsed
   low, and once stat[0] shows the twiddle tables built, MBIST_RUN is loaded
   as in section 7.6. The tester waits for stat[3] to rise and fall and for
   stat[0] to return, and MBIST_STATUS must then read 0x000000000003. Both
   clocks then stop low. This leaves every SRAM word and read output at a
   known value, which the expected responses assume (section 7.4).
2. test_mode is raised and held at 1, and rst_n is held high. This holds
   the BIST select pins of every SRAM at 0 (chip specification, section 6),
   so the macros stay on their functional ports while the MBIST
   controller's bist_en flop shifts with its chain.
3. trst_n is pulsed with TMS high, which sets SCAN_CFG to 100 (clk_core
   capture, scan outputs enabled).
4. Shift: scan_en is 1 and clk_core and clk_adc run at 40 ns in phase. Each
   load takes 1,181 cycles, the length of the longest chain. A chain of
   1,180 flops takes one filler bit first, so that its own load ends in
   place. The response of the pattern before leaves on stat[7:0] in the same
   cycles. From release 2.2 every SRAM port's memory enable is held at 0
   while test_mode and scan_en are 1 (chip specification, section 6), so no
   shift edge reads or writes a macro, and each macro's read output keeps
   the word of its last read.
5. Where the capture domain differs from that of the pattern before,
   SCAN_CFG is written through the TAP as 100 (clk_core) or 101 (clk_adc)
   and read back.
6. Capture: scan_en falls, and both clocks run at their mission periods in
   one window of 50 ns. The root gate of the domain that SCAN_CFG does not
   select holds that domain still. scan_en must fall at least 24 ns before
   the first capture edge, since shift mode times its path to the memory
   enables with 16 ns of input delay in a 40 ns period, and it stays at 0
   until the window ends, as the capture constraints assume. The path
   itself needs 6.6 ns at the slow corner, a setup slack of +17.37 ns, and
   its hold slack is +1.12 ns at the fast corner (``make enable-timing``,
   run 28). The testbench gives scan_en 72 ns.
7. scan_en rises, at least 24 ns before the first shift edge, and the next
   load shifts in while the response shifts out. A last load of zeros
   unloads the last pattern.

The events at the pads are timed as below, as the pattern testbench drives
them. These times meet the shift budgets of section 6.

=============================== ==============================================
Event                           Time
=============================== ==============================================
Clocks in MBIST (step 1)        clk_core 8.333 ns, clk_adc six clk_core
                                periods (49.998 ns), rising 4.166 ns after
                                clk_core
MBIST_STATUS read (step 1)      about 192 us after rst_n and trst_n fall
Shift edge of both clocks       every 40 ns, 20 ns high
Scan inputs and scan_en change  8 ns after a shift edge
scan_en after capture           rises 32 ns before the first shift edge
stat strobed                    22 ns after a shift edge, 18 ns before the next
Capture window                  from 80 ns after the last shift edge, 50 ns
clk_core in capture             8.333 ns period, one rising edge for a
                                clk_core capture and six for a clk_adc capture
clk_adc in capture              one rising edge, 25 ns high
tms and tdi change              20 ns after the rising tck (100 ns period)
tdo read                        5 ns before the rising tck
=============================== ==============================================

A load or unload takes 1,181 cycles, which is 47.2 us at 25 MHz.

7.4 Scan patterns
-----------------

A set of 68 capture patterns from seed 1224 is kept in
tests/cases/scan_patterns/ and described in Netlist Simulations, section 3.
The patterns form four groups of 17 that alternate between clk_core and
clk_adc capture, and SCAN_CFG changes three times in a run. Every pattern
loads all eight chains. Because the loads are defined by chain and position,
the set stays valid after a new stitch.

The expected responses are the unload of a zero-delay run of the placed
netlist of the same layout, which the equivalence check of the landing checks
(``make equivalence``) proves equal to the RTL. From release 2.2 the memory
enable hold is written into that netlist (``enable_gate.py insert``), and
from release 2.4 the epoch and drop-flag gates as well
(``epoch_drop_gate.py``), since both ECOs are made on the routed database. The responses hold only after the
MBIST step of section 7.3. Bits that are unknown in the reference are masked,
and the tester must mask them in the same places.

A capture edge at which port A of a work bank reads the word that port B
writes leaves port A's output undefined, and with the enables held in shift
that output stays until the port's next read, which can be a capture several
patterns later. The reference run therefore forces that output unknown from
the colliding edge to the port's next read, so every bit that captures it is
masked, and the pattern bench counts such collisions at every edge. The 68
patterns have none at a capture edge, so no bit is masked and the mask limit
is 0. A constructed set (tests/cases/collision_patterns) makes work_bank2
collide at the capture of its pattern 1, and exactly the 32 bits of that
bank's read register are masked in pattern 2, which is its mask limit.

The routed netlist is compared with that reference at zero delay and with SDF
at the slow and fast corners, on all 68 patterns since release 2.2 (36 before
it). The SDF keeps the kit's own SRAM setup and hold limits. Two planted
faults must be caught. The results of release 2.2 are below, beside those of
releases 1.0, 1.1 with the MBIST step, and 2.0.

====================================== ======================== ======================== ======================== ========================
Run                                    Release 1.0 (run 11)     Release 1.1, MBIST       Release 2.0 (run 20)     Release 2.2 (run 29)
                                                                first (run 16)
====================================== ======================== ======================== ======================== ========================
Reference, bits masked                 288                      0 (1,099 without MBIST)  0                        0, no collision at a
                                                                                                                  capture edge
Routed netlist, zero delay, 68         642,176 bits compared,   642,464 bits compared,   642,464 bits compared,   642,464 bits compared,
patterns                               0 miscompares            0 miscompares            0 miscompares            0 miscompares
Routed netlist, slow SDF               36 patterns, 339,904     36 patterns, 340,128     36 patterns, 340,128     68 patterns, 642,464
                                       bits, 224 masked, 0      bits, 0 miscompares, 0   bits, 0 miscompares, 0   bits, 0 miscompares, 0
                                       miscompares, 0 timing    timing check violations  timing check violations  timing check violations
                                       check violations
Routed netlist, fast SDF               as at the slow corner    as at the slow corner    as at the slow corner    as at the slow corner
D of u_capture/u_mixer/acc[0] stuck    caught, 14 miscompares   caught, 14 miscompares   caught, 19 miscompares   caught, 19 miscompares
at 0
SCAN_CFG selecting the other domain    caught, 144,007          caught, 143,964          caught, 133,874          caught, 134,096
                                       miscompares              miscompares              miscompares              miscompares
====================================== ======================== ======================== ======================== ========================

Release 2.4's routed netlist gives the same results on the 68 patterns, and
every chunk of the production set passes with it (section 7.5, run 35).

All 68 patterns were also timed once on release 2.0 (run 24), and pattern 12
failed at both corners, on the same-word read and write at its last shift
that release 2.2's hold removes (review finding C16).

For release 1.0 the fitting of the SDF raised every negative SRAM limit to
zero (Netlist Simulations, section 3.5). Since release 1.1 the kit's own
limits are kept, and the zero floor is an option that no target uses by
default. On release 1.1 all 68 patterns also passed with SDF at both corners,
with 642,464 bits compared and no timing check violation (run 16).

The kit's SRAM models start with every word and read output unknown, and
the SRAMs are read and written on their functional ports in shift. Without
the MBIST step the zero-delay runs of release 1.1 masked 1,099 bits, all in
SRAM read registers. 928 of them were captures of port B of the work banks,
which only MBIST reads, 160 came from port A reads of words that no shift had
written, and 11 from words written with unknown bits. MBIST leaves every word
of the frame, code and work banks at 0, the rebuilt twiddle tables in their
banks and every read output at 0, so with the step every bit is compared.
The trace per macro is given in Netlist Simulations, section 3.6. In MBIST
the testbench runs clk_adc at exactly six clk_core periods. With a 50 ns
period the phase drifted, and a first pair of timed runs on release 1.1
failed the setup checks of the sample FIFO's write-pointer synchronizers (60
at the slow corner and 22 at the fast one).

The shift and capture-pattern simulations assert that no SRAM BIST_EN pin
changes while test_mode is 1, and report each change with a message that
begins with "BIST_EN moved". Since release 2.0 the gate that holds these pins
is part of the RTL. ttm_core drives them from sram_bist_en = bist_en AND NOT
test_mode, which synthesis maps to one gate in place of release 1.1's ECO
cell u_core/sram_bist_en_gate. On release 2.0's routed netlist the assertion
watches the 16 BIST_EN pins and sees no move (run 20). A planted fault
(``make sim-bist-select-fault``) bypasses the gate by moving the 16 pins onto
the net of the bist_en register, and the target passes only when the
assertion fails. In run 20 it failed at the first move, on frame0_bank0's
A_BIST_EN. The netlist of release 1.0, where bist_en reached the pins ungated,
gave 1,424 moves in shift (run 13), and its target is not kept on the main
branch.

The same benches assert that no SRAM memory enable is high or unknown at
its clock edge while test_mode and scan_en are 1, and report each such edge
with a message that begins with "MEN high in shift" or "MEN unknown in
shift". The check watches the 16 enable pins and fails unless it finds all
of them. Release 2.1's routed netlist fails it at 13,856 of 19,968 enable
clock edges in shift (``make sim-enable-hold-release``), and so does release
2.2's netlist with every enable pin moved back onto its request net
(``make sim-enable-hold-fault``), while release 2.2's netlist passes with
none (run 28).

Each pattern has one capture edge, 80 ns after the edge that shifted its last
bit in, so no launch-to-capture path at the mission period is simulated. The
timing of the capture mode is covered by the sign-off slack check alone
(section 9.3).

7.5 Production pattern set
--------------------------

From release 2.3 the production test is the set below, run in six bench
runs (chunks). Each chunk starts with the MBIST step of section 7.3, whose
MBIST_STATUS is compared, and then shifts and captures its patterns under
the protocol of section 7.3. The 68 patterns are chunk 0. The top-up follows
in chunks 1 to 5, written by the project's test generator with seed 2301, in
tests/cases/scan_patterns/topup.txt, whose loads are given bit by bit (Netlist
Simulations, section 3.1). Its expected responses are the unload of a
zero-delay reference run of the same chunk, as for the 68 patterns. Each
chunk holds 60 patterns or fewer, and SCAN_CFG changes three times in chunk
0 and once in the top-up.

The size of the set is given below. The test time counts the shift at 25 MHz
and the MBIST step of about 192 us per chunk, and leaves out the TAP writes
of SCAN_CFG (about 2.7 us each). The tester memory counts three bits for
each of the 8 x 1,181 shift positions of a pattern: the load, the expected
response and the mask.

=================== ========= ======= ============= ========= ===============
Set                 Patterns  Chunks  Shift cycles  Test time Tester memory
=================== ========= ======= ============= ========= ===============
68 patterns         68        1       81,489        3.46 ms   1,927,392 bits
top-up              300       5       360,205       15.37 ms  8,503,200 bits
total               368       6       441,694       18.83 ms  10,430,592 bits
=================== ========= ======= ============= ========= ===============

No bit is masked. The test generator refuses a pattern that reads and writes
one word of a work bank at a capture edge, so no capture collides, and the
mask limit of every reference run is 0.

The set is graded for single stuck-at faults by the project's own fault
simulator (Kilkeelo-TTM Ranging Modem, section 6.1). Its test coverage is
90.96% of the collapsed faults, against a target of 95%, which is a listed
miss (signoff/pending, run 32). About 12,200 faults change what the chains
shift, and the grade leaves them undetected, although faults of this kind
that were injected into the netlist miscompared in nearly every pattern. Not
graded at all are transition-delay and bridging faults, the TAP beyond the
steps of the pattern bench, the MBIST engine beyond its status read, and the
output pads other than stat, which the bench does not strobe.

7.6 MBIST
---------

The controller runs March C- at speed on all twelve macros. The tester loads
MBIST_RUN and enters Run-Test/Idle. The request rises on the first rising
edge of tck in Run-Test/Idle, so tck must run for at least one cycle there.
The request is synchronized into clk_core and starts one run on its rising
edge. A second request during a run is ignored. The request falls when the
TAP passes Update-IR or Test-Logic-Reset. rst_n ends a run, and a request
still high then starts a new run when the core leaves reset.

While the run lasts, STATUS bit 3 and stat[3] (mbist_busy) are high. The
controller first stops the frame writer and the FFT sequencer at the end of
their current access. At the end it reruns the twiddle initializer and lets
acquisition restart at the next frame boundary. The tester reads
MBIST_STATUS until bit 0 (done) is set and then reads bit 1 (pass). The other
fields are captured only once done has been synchronized into tck, and they
hold the first failure found, as below. MBIST_STATUS reads zero after rst_n
and during a run, and trst_n leaves it unchanged.

======= ======= =========================================================
Bits    Field   Content
======= ======= =========================================================
0       done    the run has ended
1       pass    no failure was found
5:2     macro   index of the failing macro
14:6    address failing address
15      port    0 for port A and the single-port macros, 1 for port B
47:16   bits    failing data bits
======= ======= =========================================================

The macro index follows the chip specification, section 5. frame0_bank0 to
frame1_bank1 are 0 to 3, code_bank0 and code_bank1 are 4 and 5, work_bank0 to
work_bank3 are 6 to 9, and twiddle_bank0 and twiddle_bank1 are 10 and 11.

A run takes 5,172 clk_core cycles in the RTL testbench, against a limit of
11,999, which is about 43 us at 120 MHz. The netlist MBIST simulation counts
from the tck edge that enters Run-Test/Idle to the fall of stat[3]. On the
routed netlist of run 20 it gave the results below, with a stuck bit kept in
one macro's array for the fault runs.

======================================== ================ ==========
Run                                      MBIST_STATUS     Cycles
======================================== ================ ==========
No fault                                 0x000000000003   5,144
code_bank1, address 90, bit 7 stuck at 1 0x000000801695   5,144
work_bank2, address 17, bit 30 stuck at  0x400000000461   5,144
0
======================================== ================ ==========

Release 2.4's routed netlist gives the same three results (``make
sim-final``, run 34), and so does release 2.5's (run 37).

8 Reserved Notch
================

8.1 Keep-out
------------

The south-east corner of the core, 0.72 x 0.75 mm from (1640, 360) to
(2360, 1110), is reserved for the next revision's on-die ADC. It has no rows,
a hard placement blockage and routing blockages on Metal1 to Metal4, and the
power grid has no rails and no vias below Metal5 there. No design object lies
on Metal1 to Metal4 inside it, which means no cell, no signal or supply wire,
no pin and no via.

Metal5, TopMetal1 and TopMetal2 are not blocked. In the final DEF of release
1.0 (run 11) the grid's straps on these layers cross the notch, and one
signal wire does, on Metal5 (the net from the adc_i[4] pad into the core).
The pads beside the notch are adc_i[5:0] and clk_adc on the south edge and
adc_q[6:0] on the east edge. The clk_adc units sit in a placement region directly north of the
notch, up to the top of macro row D.

8.2 Notch fill
--------------

The notch carries floating fill, all of it in one GDS cell of its own,
``ttm_notch_fill``, placed once under the top cell, so that the next revision
can remove it as one set. On Metal1 to Metal4 the fill is a pattern of 4 um
squares at a 7.2 um pitch, about 30% coverage. This departs from the
requirement that the corner be kept empty on those layers. The kit's window
density rule asks for at least 25% and at most 75% of each metal from Metal1
to Metal5 in every 800 x 800 um window, stepped by 400 um, and has no waiver.
It cannot pass over an empty notch, as the worst window shows below.

===================================== ======================= ==========
Quantity                              Derivation              Value
===================================== ======================= ==========
Window (1600, 400) to (2400, 1200)    0.80 x 0.80             0.640 mm2
Notch inside the window               0.72 x 0.71             0.511 mm2
Window outside the notch              0.640 - 0.511           0.129 mm2
Metal for 25% of the window           0.25 x 0.640            0.160 mm2
===================================== ======================= ==========

Even solid metal outside the notch leaves that window below 25%. The rest of
the die is filled to 75 to 82% of its open area. That density inside the
notch would take the windows over it above 75%, hence the separate pattern
of about 30%. The fill report of release 1.0 (run 11) gives the coverage
inside the notch below.

========== ================ ================
Layer      Shapes in notch  Notch covered (%)
========== ================ ================
Activ      14,514           43.0
GatPoly    14,514           33.3
Metal1     10,400           30.8
Metal2     10,197           30.2
Metal3     10,400           30.8
Metal4     10,197           30.2
Metal5     22,603           28.9
TopMetal1  3,966            35.9
TopMetal2  4,076            36.9
========== ================ ================

The fill check (flow/check_fill.py) passes on the filled GDS of run 20. It
fails where a cell is placed in the notch, where a shape on Metal1 to Metal4
other than that cell's fill lies there, where that fill touches a drawn
shape, and where the cell holds anything but fill or reaches outside the
notch. Run 09, whose notch had no fill on Metal1 to Metal4, gave 9
window-density markers (Metal1 1, Metal2 4, Metal3 2, Metal4 2). The
sign-off of run 20 reports no DRC marker (section 10 gives the rules it
leaves out).

9 Hand-off Views
================

9.1 Views
---------

``make views`` writes the hand-off views of release 2.5 into
build/eco4/views from the ECO's final results in build/eco4/final and its
final database, and it runs no layout stage. A view is
written again only when the content of one of its inputs changes, and the
target stops when an input or a view is missing or empty. The GDS view is a
copy of the filled GDS, so the layout must be built to its fill first. The
views are listed below.

==================== ================================== ==========================
File                 Content                            Corner
==================== ================================== ==========================
ttm_chip.lef         abstract with 54 signal pins on    none
                     the Metal5 bond pads and 4 supply
                     pins on the TopMetal2 bond pads,
                     every layer blocked over the die
ttm_chip_slow.lib    timing model of cell ttm_chip in   slow, 1.08 V, 125 C,
                     the functional mode, propagated    with ttm_chip_max.spef
                     clocks
ttm_chip_typ.lib     as ttm_chip_slow.lib               typical, 1.20 V, 25 C,
                                                        with ttm_chip.spef
ttm_chip_fast.lib    as ttm_chip_slow.lib               fast, 1.32 V, -40 C,
                                                        with ttm_chip_min.spef
ttm_chip_<mode>.sdc  the constraints of func, shift,    none
                     capture, mbist and jtag,
                     flattened, with propagated clocks
ttm_chip.spef        resistance, capacitance and        nominal, for typical
                     coupling of every routed net
ttm_chip_max.spef    as ttm_chip.spef, capacitance      slow
                     1.12 times nominal
ttm_chip_min.spef    as ttm_chip.spef, capacitance      fast
                     0.88 times nominal
ttm_chip.v           routed netlist after the hold ECO  none
ttm_chip.gds         filled GDS with seal ring, the     none
                     notch fill in ttm_notch_fill
==================== ================================== ==========================

The kit's extraction rules hold a single process model, and the corner SPEF
scale its capacitance as the sign-off command takes its RC corners. The
kit's maximum and minimum rule sets were not used, because on release 1.0's
layout both gave over twice the nominal capacitance. The clock-tree report and the
SDF of the timed pattern runs read the corner SPEF. The 54 signal pad nets
are special nets in the DEF, because each pad pin meets its bond pad with no
wire, and the SPEF has no entry for them. A timer takes these nets with their
pin loads only.

Each timing model is written in a session of its own, in which only the
corner's libraries, the functional constraints (ttm_func.sdc) and the
corner's SPEF are read. The fast corner takes the SRAM libraries at 1.32 V
and -55 C, since the kit has none at -40 C. The model writer leaves out path
exceptions given with ``-to`` or ``-through``. Most crossing bounds of
section 6 are therefore missing from the models, which time such ports as
plain arcs of a clock (spi_miso from clk_core, for example) and can be
tighter than the chip. The models' voltage maps give IOVDD the core voltage
of the corner, so the pad supply must be taken from section 3.1.

The sessions that wrote the models of release 2.0 (run 20) reported the
slacks below. The clock-to-output delay is that of mod_chip from clk_adc at
the smallest slew and load of the model's first table for that arc.

======== ================ ============== ====================
Corner   Setup WNS (ns)   Hold WNS (ns)  mod_chip rise (ns)
======== ================ ============== ====================
slow     +0.050 (tdo)     +0.092         5.24
typical  +1.919           +0.091         3.13
fast     +2.821           +0.078         2.08
======== ================ ============== ====================

9.2 Constraints
---------------

Each sign-off mode has one SDC file, which sources three shared files. The
files are listed below.

======================== ======================================================
File                     Content
======================== ======================================================
ttm_func.sdc             functional mode, test pins and BIST_EN held at 0
ttm_shift.sdc            scan shift, test_mode and the SCAN_CFG scan-out enable
                         held at 1, scan_en timed as an input
ttm_capture.sdc          at-speed capture, test_mode 1, scan_en 0
ttm_mbist.sdc            memory self-test, test pins at 0, BIST_EN held at 1
ttm_jtag.sdc             TAP data registers, test pins held at 0
ttm_flow.sdc             layout only, functional clocks with the test pins free
ttm_clocks.tcl           clocks, uncertainty and derates of every mode
ttm_ports.tcl            board drive, loads and port budgets (section 6)
ttm_crossings.tcl        bounds on paths between the clocks
======================== ======================================================

Every port budget counts from the clock's edge at its pad (``-clock``
alone), so the constraints need no other tool's files. A mode's file stops
with an error when ``SIGNOFF_MODE`` is set to another mode, to avoid timing
one mode under another's name. The layout flow's own constraints
(ttm_flow.sdc) time the scan inputs and scan_en at 0 ns against clk_core, so
that repair sees the hold of shift at the functional periods.

The flattened constraints of the views are written after each mode's file has
been read on the routed layout with ``::clock_tree_built`` set, so they need
none of the shared Tcl files. Assigned delays, checks and transitions are
left out of them, and the committed constraints contain none.

9.3 Timing at hand-off
----------------------

The sign-off command times the routed layout of release 2.0 on its own
extraction, in every mode at the slow, typical and fast corners
(build/signoff/ttm_chip, run 20). The results are below. The worst end of
every check, mode and corner, with the worst paths in full, is given in the
timing excerpts of run 20 (runs/reports/timing_<mode>.txt), which cover the
slow and fast corners.

================================ ============ ==============================================
Check                            Slack (ns)   Worst end
================================ ============ ==============================================
Setup, slow, every mode          +0.050       tdo output budget
Setup, slow, other ends          +0.604       frame0_bank0 read data (A_DOUT[0]) into its
                                              register, in func, capture, mbist and jtag
Setup, slow, other ends in shift +1.907       adc_q[0] into the lockup latch of chain 4
Setup, typical                   +1.919       every mode
Setup, fast                      +2.821       tdo output budget
Hold, fast                       +0.078       code_bank0 read enable (A_REN) from the bank
                                              router
Hold, slow                       +0.091       twiddle_bank1 write data (A_DIN[16])
Removal, fast                    +0.302       reset of the transmit enable synchronizer, in
                                              func, mbist and jtag
Slew, capacitance, fanout        no pin over  every mode and corner
================================ ============ ==============================================

The tdo path is given stage by stage in the chip specification, section 7.1.
On run 20 it arrives 4.700 ns after the falling edge of tck at its pad,
against a window of 4.750 ns.

The hold ECO after routing reads an extraction with 1.12 times the nominal
capacitance at the slow corner and 0.88 times at the fast one, as the
sign-off command does, and repairs only the ends under its 0.05 ns margin.
On release 1.0 (run 11) it found the fast-corner hold at +0.019 ns, resized
2 cells and inserted no buffer, which brought it to +0.058 ns. The records of
run 20 give only the result, +0.078 ns at the fast corner.

10 Known Limits
===============

The limits below are known on release 2.5. Their figures are those of run
37, or of runs 29 and 20 where the later releases repeat them.

- tdo meets its 45 ns output budget by +0.053 ns at the slow corner, with
  2 pF on tdo and the board driver of section 6 on tck. A load on tdo above
  2 pF is not covered. A slower tck adds half of its added period to the
  margin, because the budget is fixed at 45 ns before the rising edge.
- The notch carries floating fill on Metal1 to Metal4 (section 8.2), which
  departs from the requirement that it be kept empty on those layers. The
  next revision must remove cell ttm_notch_fill and meet the density rule
  with its own ADC layout.
- Every scan pattern has one capture edge, and no at-speed launch and
  capture pair is simulated. The capture mode's timing rests on the sign-off
  slack check alone.
- The IR drop figures of the shift and MBIST modes are typical-corner
  estimates from activity windows of 2 to 2.6 us.
- A same-word read and write of a work bank in a capture cycle leaves that
  port's output undefined until its next read. The expected responses mark
  every bit that captures such an output as unknown, and a tester must mask
  it (section 7.4). The 68 patterns have no such collision.
- The sign-off equivalence check compares the netlist with scan_en and
  test_mode at 0. Scan shift and capture, and with them the BIST_EN hold
  and the memory enable hold, are checked by the netlist simulations of
  section 7 alone.
- The timing models lack most crossing bounds and take the fast corner's
  SRAM timing at -55 C (section 9.1).
- No order of the supplies at power-up has been set.
- The sign-off DRC ran the kit's deck with its density rules but without its
  extra rules, which a design of this size leaves out. It takes the macros,
  pads, fillers and bond pads as black boxes, so it does not see a rule
  broken where two of them meet, and it does not count the markers where a
  bond pad meets its pad cell. The sign-off's own run of the extra rules
  (ttm_chip_drc.toml) is one flat job on one core that has not ended within
  four hours on release 2.0, nor within 3 h 40 min on release 2.1 (run 29).
  ``make drc-windows``, part of ``make signoff``, runs the kit's main and
  extra decks on 16 overlapping windows of each release's filled GDS with
  its macros and pads, and on each of the kit's cells alone (run 36). It
  does not count a marker that a kit cell gives alone, the recommended pad
  rules Pad.fR and Pad.d1R where a bond pad meets its pad cell, or Seal.n,
  which every window cuts.
- The sign-off RTL check proves all but 231 of its 31,088 compare points
  (run 37). The other 231, the sums of butterfly lane 0 among them, rest on
  random runs of 20,000 cycles.
