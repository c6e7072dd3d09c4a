.. ============================================================================
.. integration.rst : integration notes of Kilkeelo-TTM
.. ============================================================================

=====================================
Kilkeelo-TTM Integration Notes
=====================================

1 Design
========

Kilkeelo-TTM is delivered as one flat chip, ``ttm_chip``, with its pad ring,
seal ring and bond pads, in IHP SG13G2. The die is 2.72 x 2.96 mm and carries
78 pads: 54 signal pads and 24 supply pads. The core runs at 120 MHz from
clk_core and takes ADC words on clk_adc. Full scan runs from the test pins,
and a TAP on tck starts MBIST and sets the scan configuration. Chip ports,
the SPI protocol and the registers are given in the interface specification
(Kilkeelo-TTM Interface, sections 2 to 5), and the modes in the chip
specification (Kilkeelo-TTM Ranging Modem, section 3).

The design is not signed off. Figures below that come from the layout name
the run that made them, and timing after the clock tree rests on the global
route's wire estimates, so it is an estimate until the sign-off run extracts
the routed design.

2 Hand-off Views
================

2.1 Views and their targets
---------------------------

The views are built by make from the repository root into build/, which is
not committed. The flow of the top Makefile runs synthesis, floorplan and
placement (``make place``), then the clock tree, routing and finishing
(``make gds``, which runs the stages before it as needed). The table gives the
state of each view.

=================== =================================== ====================== ==============================
View                File                                Target                 State
=================== =================================== ====================== ==============================
GDS                 build/flow/final/ttm_chip.gds       ``make gds``           built (run 04), seal ring
                                                                               merged, no metal fill
Routed DEF          build/flow/final/ttm_chip.def       ``make gds``           built (run 04)
Routed netlist      build/flow/final/ttm_chip.v         ``make gds``           built (run 04), not yet
                                                                               proved equal to the RTL
Placed DEF          build/flow/ttm_chip_placed.def      ``make place``         built (run 03), chains
                                                                               stitched
Scan chain report   build/flow/scan_chains.txt          ``make place``         built (run 03)
Synthesized         build/flow/synth/ttm_chip.v         ``make synth``         built, no scan chains
netlist
SDC, one per mode   constraints/ttm_<mode>.sdc          source                 func, shift, capture, mbist,
                                                                               jtag
LEF abstract        build/flow/views/ttm_chip.lef       ``make views``         built, section 2.4
Liberty model       build/flow/views/ttm_chip_slow.lib, ``make views``         built for the slow, typical
                    _typ.lib, _fast.lib                                        and fast corners, section 2.4
Parasitics          build/flow/views/ttm_chip.spef      ``make views``         built, one RC model, section
                                                                               2.4
Sign-off results    build/signoff/full                  ``make signoff``       run 09: SIGNOFF FAIL, tdo and
                                                                               density over the notch open
Pictures            runs/ttm_chip_placed.png,           ``make picture``,      committed with the runs
                    runs/ttm_chip_routed.png            ``make route-picture``
=================== =================================== ====================== ==============================

The LEF abstract, timing models, parasitics and flattened constraints that an
assembly needs are written by ``make views`` from the routed results
(section 2.4).

2.2 Constraints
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
ttm_ports.tcl            board drive, loads and port budgets (section 7)
ttm_crossings.tcl        bounds on paths between the clocks
======================== ======================================================

Every port budget counts from the clock's edge at its pad (``-clock`` alone),
so the constraints need no other tool's files. A mode's file stops with an error when ``SIGNOFF_MODE`` is set to
another mode, to avoid timing one mode under another's name.

2.3 Timing at hand-off
----------------------

The router's extraction takes each signal pad net for open, because a pad's
pin meets its bond pad with no wire between them, and then keeps no
parasitics at all. The final report therefore times on the global route's
estimate. The routed design is extracted by the sign-off run and, for the
views, by OpenROAD (section 2.4). The flow's figures under its own
constraints (ttm_flow.sdc) are below (run 04, Clock Trees and Routing).

============================== ======================= =======================
Quantity                       Value                   Basis
============================== ======================= =======================
Setup WNS, worst of both       +0.446 ns               final report, global
corners                                                route estimate
Hold WNS, worst of both        +0.100 ns               final report, global
corners                                                route estimate
TNS                            0                       every stage
Overflow of the global route   2 tracks                global route
Router violations              0                       detailed route
Antenna violations             0                       after diode repair
============================== ======================= =======================

The layout handed off is that of run 09 (Hold ECO and Notch Fill), after the
hold ECO on OpenROAD's extraction. Sign-off times it on its own extraction
in every mode at a setup slack of -0.558 ns, on the tdo output budget alone
(+1.544 ns on every other end), and a hold slack of +0.088 ns.

2.4 Views for integration
-------------------------

``make views`` writes the hand-off views into build/flow/views from the routed
results in build/flow/final and the router's final database, and it runs no
layout stage. A view is written again only when the content of one of its
inputs changes. The target stops when an input or a view is missing or empty.
At most four single-threaded jobs run at a time, and a full build takes about
32 s, most of it the extraction. The views are listed below.

==================== ================================== ========================== ======================
File                 Content                            Written by                 Corner
==================== ================================== ========================== ======================
ttm_chip.lef         abstract with 54 signal pins on    the router, from the final none
                     the Metal5 bond pads and 4 supply  database
                     pins on the TopMetal2 bond pads,
                     every layer blocked over the die
ttm_chip.spef        resistance, capacitance and        OpenROAD                   the extraction rules'
                     coupling of the 68,490 routed      (extract_parasitics), from single model
                     nets                               the final DEF
ttm_chip_slow.lib    timing model of cell ttm_chip in   the router, from the final slow, 1.08 V, 125 C
                     the functional mode, propagated    database and ttm_chip.spef
                     clocks
ttm_chip_typ.lib     as ttm_chip_slow.lib               as ttm_chip_slow.lib       typical, 1.20 V, 25 C
ttm_chip_fast.lib    as ttm_chip_slow.lib               as ttm_chip_slow.lib       fast, 1.32 V, -40 C
ttm_chip_<mode>.sdc  the mode's constraints, flattened, the router, from the final none
                     with propagated clocks, one file   database and
                     for each of the five modes         constraints/ttm_<mode>.sdc
ttm_chip.v           routed netlist                     copy of build/flow/final   none
ttm_chip.gds         GDS with seal ring and fill        copy of build/flow/final   none
==================== ================================== ========================== ======================

The kit's extraction rules hold a single process model, so one SPEF serves
the three timing models and is named for the chip alone. The 54 signal port
nets are special nets in the DEF, because each pad pin meets its bond pad with
no wire, and the SPEF has no entry for them. The timer takes these nets with
their pin loads only.

Each model is written in a session of its own, in which only the corner's
libraries, the functional constraints (ttm_func.sdc) and the SPEF are read.
The fast corner takes the SRAM libraries at 1.32 V and -55 C, since the kit
has none at -40 C. The model writer leaves out path exceptions given with
``-to`` or ``-through``. Most crossing bounds of section 7 are therefore
missing from the models, which time such ports as plain arcs of a clock
(spi_miso from clk_core, for example) and can be tighter than the chip. The
models' voltage maps give IOVDD the core voltage of the corner, so the pad
supply must be taken from section 4.

The flattened constraints are written after each mode's file has been read on
the routed layout with ``::clock_tree_built`` set, so they need none of the
shared Tcl files. Assigned delays, checks and transitions are left out of
them, and the committed constraints contain none.

The sessions that wrote the models of the layout after the hold ECO (run 09)
report the slacks below. The clock-to-output
delay is that of mod_chip from clk_adc at the smallest slew and load of the
model's table.

======== ================ ============================== ====================
Corner   Setup WNS (ns)   Hold WNS (ns)                  mod_chip rise (ns)
======== ================ ============================== ====================
slow     -0.545 (tdo)     +0.210                         4.88
typical  +1.655           +0.152                         3.02
fast     +2.604           +0.100                         2.09
======== ================ ============================== ====================

3 Die and Pad Ring
==================

3.1 Die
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
Notch, kept empty       (1640, 360) to (2360, 1110)           flow settings
Pad cell                80 um wide, 180 um deep               pad ring script
Corner cell             180 x 180 um (sg13g2_Corner)          pad ring script
Bond pad                70 x 70 um, centre 105 um from the    final DEF
                        die edge, on the pad's centre line    (run 04)
Pad pitch               100.87 um west, 110.48 um east,       pad ring script
                        138.67 um north, 109.47 um south
======================= ===================================== ===============

Input pads are sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA, and tdo is the
three-state sg13g2_IOPadTriOut16mA. The supply pads are sg13g2_IOPadVdd,
sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss. The gaps between
pads are closed by the kit's pad fillers.

3.2 Pad order
-------------

Each edge spreads its pads evenly. The four tables give the pads in order
and the centre of each bond pad along its edge, computed from the pad ring
script and found the same in the final DEF of run 04.

West edge, south to north, bond pads at x = 105:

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

North edge, west to east, bond pads at y = 2855:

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

South edge, west to east, bond pads at y = 105:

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

East edge, south to north, bond pads at x = 2615:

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
and stat[7:0] the scan outputs (section 8.2).

4 Supplies
==========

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
-40 C. The layout flow times the slow and the fast corner.

A core ring on TopMetal1 and TopMetal2 (5 um wide, 2 um apart) is joined to
the six VDD and six VSS pads. The grid inside uses Metal1 rails, Metal5
straps at a 30.24 um pitch that also join the macros' Metal4 supply bars, and
TopMetal1 and TopMetal2 straps at a 75.6 um pitch. IR drop must stay at or
below 1.6% per rail at the sustained workload's power (chip specification,
section 8). Neither the power nor the IR drop has been measured yet, and no
order of the two supplies at power-up has been set for this chip.

5 Clocks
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
within 10% of nominal. In shift the tester drives clk_core and clk_adc at
40 ns from their own pads, in phase. spi_sclk is not a clock of the chip,
since the SPI pins are oversampled in clk_core (up to 10 MHz).

The clock trees of run 04 give the insertion delays below, as reported by
the tree builder. They are estimates. The port budgets of section 7 count
from the mean arrival at the registers, so these delays lie outside them.

======== ============ ==========
Clock    Latency (ns) Skew (ps)
======== ============ ==========
clk_core 3.02 to 3.16 146
clk_adc  1.82 to 2.39 573
tck      1.12 to 1.13 9
======== ============ ==========

6 Resets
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
initialized, before it enables acquisition. This sequence brings the
placed netlist from unknown flop states to known outputs and a
high-impedance tdo within 5 us (netlist reset simulation, run in the landing
checks). While the core is in reset, SPI writes are ignored and reads return
zero.

In the scan modes (test_mode = 1) the reset synchronizers are bypassed and
rst_n resets the registers directly. The tester must then move rst_n only
while the clocks are stopped.

7 Board Loads and Port Budgets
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

The port budgets are given below. Delays count from the rising edge of the
reference clock as it arrives at the chip's registers. A bound marked
"crossing" is a maximum delay of one functional clk_core period (8.333 ns)
with no hold check, since the board reads or drives such a port with no
clock of the chip.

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

The layout flow's own constraints time the ADC pads at 0 to 20 ns against
clk_adc, and the scan inputs and scan_en at 0 ns against clk_core (scan_en
also against clk_adc), so that repair sees the hold of shift at the
functional periods. The 16 ns setup budget of shift does not fit the 8.333 ns
period and is left to the shift mode.

The SPI frame, the 200 ns between frames and the sampling edges are given in
the interface specification, section 3.

8 Test Access
=============

8.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0001. tdo changes on the falling edge of tck and is high impedance
outside Shift-DR and Shift-IR. The instructions are listed below.

============ ====== ======= ======================================================
Instruction  Code   DR bits Use
============ ====== ======= ======================================================
IDCODE       0001   32      reads 0x7A11_0001; selected by trst_n and by
                            Test-Logic-Reset
MBIST_RUN    1000   1       requests a memory self-test on entering Run-Test/Idle
MBIST_STATUS 1001   48      result of the last self-test
SCAN_CFG     1010   3       capture domain, clock-gate force, scan-out enable
BYPASS       1111   1       bypass, as is every unused code
============ ====== ======= ======================================================

In normal operation test_mode and scan_en are tied low on the board, which
the functional constraints assume. trst_n is the only reset of the TAP and of
SCAN_CFG, so it is asserted at power-up as in section 6.

8.2 Scan
--------

Full scan uses eight chains stitched by placement, with one lockup latch
each where the chain passes between clk_core and clk_adc cells. The chains
of run 03 are below. Chain k takes its input on adc_i[k] or adc_q[k-4] and
gives its tail on stat[k].

===== ========= ========= ====== ======= =============
Chain Scan in   Scan out  Length Lockups First flop on
===== ========= ========= ====== ======= =============
0     adc_i[0]  stat[0]   1181   1       clk_core
1     adc_i[1]  stat[1]   1180   1       clk_core
2     adc_i[2]  stat[2]   1180   1       clk_core
3     adc_i[3]  stat[3]   1180   1       clk_core
4     adc_q[0]  stat[4]   1180   1       clk_core
5     adc_q[1]  stat[5]   1181   1       clk_adc
6     adc_q[2]  stat[6]   1181   1       clk_core
7     adc_q[3]  stat[7]   1180   1       clk_core
===== ========= ========= ====== ======= =============

The chains hold 9,443 flops. The TAP's flops, the TDO register and the first
stage of each synchronizer are not on them. A load or unload takes 1,181
shift cycles, which is 47.2 us at 25 MHz. The chain report lists each
chain's length and end flops for the tester.

SCAN_CFG selects the capture domain in bit 0 (0 clk_core, 1 clk_adc) and
enables the scan outputs in bit 2 (chip specification, section 6). trst_n
sets it to 100 (binary), and Test-Logic-Reset leaves it unchanged. A pattern
runs as follows:

1. The tester pulses trst_n, or loads SCAN_CFG through the TAP, and holds the
   value for the whole test. With 100 the clk_core domain captures, and with
   101 the clk_adc domain.
2. test_mode is raised and held at 1. rst_n stays high, and moves only with
   the clocks stopped.
3. Shift: scan_en is 1, clk_core and clk_adc run at 40 ns in phase, data
   enters on adc_i[3:0] and adc_q[3:0] and leaves on stat[7:0].
4. Capture: scan_en is 0 and the clocks run at their mission periods. The
   root gate of the domain that SCAN_CFG does not select is held off, so
   only one domain captures.

The netlist scan simulation shifts a pattern through each chain of the
placed netlist, and the pattern comes out after the chain's length (run 03).
The landing checks repeat it. No capture pattern has been simulated yet, and
the repository holds no test patterns.

8.3 MBIST
---------

The controller runs March C- at speed on all twelve macros. The tester loads
MBIST_RUN and enters Run-Test/Idle, which raises the request. The request is
synchronized into clk_core and starts one run on its rising edge. A second
request during a run is ignored. The request falls when the TAP passes
Update-IR or Test-Logic-Reset.

While the run lasts, STATUS bit 3 and stat[3] (mbist_busy) are high. The
controller first stops the frame writer and the FFT sequencer at the end of
their current access. At the end it reruns the twiddle initializer, sets
STATUS bit 12 (frames dropped) and lets acquisition restart at the next frame
boundary. The tester reads MBIST_STATUS until bit 0 (done) is set and then
bit 1 (pass). The other fields are captured only once done has been
synchronized into tck, and their layout is given in the chip specification,
section 6.

A run takes 5,172 clk_core cycles in the RTL testbench, and 5,144 cycles in
the netlist MBIST simulation, counted from the TCK edge that enters
Run-Test/Idle to the fall of stat[3]. The limit is 11,999 cycles. At 120 MHz
a run lasts about 43 us. The netlist simulation also reports a stuck bit in
a single-port and in a two-port macro with its macro, address, port and bit.

9 Reserved Notch
================

The south-east corner of the core, 0.72 x 0.75 mm from (1640, 360) to
(2360, 1110), is reserved for the next revision's on-die ADC. It holds no
rows and no cells, and it is covered by a hard placement blockage and by
routing blockages on Metal1 to Metal4. The power grid has no rails and no
vias below Metal5 there.

Metal5, TopMetal1 and TopMetal2 are not blocked. In the final DEF of run 04
the grid's straps on these layers cross the notch, and one signal wire does,
on Metal5 (the net from the adc_q[0] pad into the core). The pads beside the
notch are adc_i[5:0] and clk_adc on the south edge and adc_q[6:0] on the east
edge. The clk_adc units sit in a placement region directly north of the
notch, up to the top of row D.

10 Open Items
=============

The items below are not built or not measured yet, and an integrator should
not rely on them.

- Sign-off of the routed layout in every mode, and its extracted timing.
- Metal fill, without which the density rules are expected to fail, and a
  check of the GDS pins against the decks.
- Parasitics at RC corners, which the kit's extraction rules do not provide.
- Timing models that keep the crossing bounds of the ports.
- Power, IR drop and a supply sequence.
- Equivalence and simulation of the routed netlist, capture patterns and a
  test pattern set.
