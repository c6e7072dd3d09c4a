.. ============================================================================
.. 15_supply_strap_eco.rst : supply straps of the north and south pads
.. ============================================================================

=================================
Run 15: Supply Strap ECO (1.2)
=================================

Eight of the twelve core supply pads had no strap to the core ring (review
finding C7). The ring's TopMetal2 straps join the pad ring's supply bus
along the west and east edges only, so the two VDD and two VSS pads of the
north edge and those of the south edge fed the core through that bus, along
the pad row and round the corners. In release 1.1 the west and east pads
carried 66% of the VDD current and 70% of the VSS current, the workload's
worst drop lay at the north edge of the core, and with the west VDD straps
left out the MBIST drop rose to 1.87%, over the 1.6% limit.

1 Change
--------

flow/eco_supply_straps.tcl works on release 1.1's routed database. It finds
the ring sides and the west and east straps by shape type and side, and the
supply pads as pad cells whose pin meets a bond pad of VDD or VSS. For each
north and south pad it runs one strap from the pad's pin nearest the core
straight to the ring side of its net, on TopMetal2 where no ring of the other
net lies between, else on TopMetal1 under it. The span is chosen under the
pin, clear of other nets by 3 um on TopMetal1 and 5 um on TopMetal2, and as
near the pad's centre as that allows. No cell, signal net or shape below
TopMetal1 changes. ORFS then wrote the final report, DEF and GDS of the
variant eco2, and flow/fill.py refilled the GDS.

The straps are 30 um wide, above the 20 um of the widest west and east
strap. A plate over 35 x 35 um would need slits, and 50 um of run beside the
other ring would bring in TopMetal2's 5 um wide-line spacing, so 30 um is
the widest that avoids both. The table lists the straps of the final layout.

============= ===== ========= ============ ==================== ===========
Pad           Net   Layer     Width (um)   From, to (um)        TopVia2
============= ===== ========= ============ ==================== ===========
pad_vdd_n0    VDD   TopMetal2 30.0         y 2678.50 to 2608.36  none
pad_vdd_n1    VDD   TopMetal2 30.0         y 2678.50 to 2608.36  none
pad_vdd_s0    VDD   TopMetal2 30.0         y 281.50 to 351.38    none
pad_vdd_s1    VDD   TopMetal2 30.0         y 281.50 to 351.38    none
pad_vss_n0    VSS   TopMetal1 30.0         y 2660.00 to 2601.36  30 (2 x 15)
pad_vss_n1    VSS   TopMetal1 32.3         y 2660.00 to 2601.36  28 (2 x 14)
pad_vss_s0    VSS   TopMetal1 30.0         y 300.00 to 358.38    30 (2 x 15)
pad_vss_s1    VSS   TopMetal1 30.0         y 300.00 to 358.38    30 (2 x 15)
============= ===== ========= ============ ==================== ===========

The pictures runs/ttm_chip_straps_north.png and
runs/ttm_chip_straps_south.png (``make strap-picture``) show pads vdd_n0 and
vss_n0, and vdd_s0 and vss_s0, with their straps, on TopMetal1, TopMetal2
and TopVia2 alone. A VDD strap continues the pad's own TopMetal2 pin onto the outer VDD ring
in the same layer. A VSS pad has no TopMetal2 pin on its core side, so its
strap continues the TopMetal1 bus, passes under the VDD ring and lands on
the inner VSS ring with TopVia2 cuts, placed clear of the ring's own vias.
The kit's current density limits (15 mA/um on TopMetal1, 16 mA/um on
TopMetal2, 10 mA/um2 on TopVia2) give each strap 450 to 480 mA and each via
array 227 mA or more, against 21 mA, the most that a north or south pad
carries at 1.25 times the workload.

The first layout had pad_vss_n1's strap 0.1 um from a VSS stripe on
TopMetal1, and the sign-off DRC reported it (TM1.b at (2037.95, 2603.86),
the only marker). The script now takes a shape of the strap's own net that
lies closer than 2 um into the strap, which widened that strap to 32.3 um,
and checks the result against other nets again.

2 Frozen Layout and Goals
-------------------------

ttm_chip_eco2 compares the final DEF with release 1.1's. Every item held
(18 of 18), from ports to the wires and vias of Metal1 to Metal5 and
TopVia1:

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 865 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
            nets_rerouted=2 signal_nets_rerouted=0

The goals on cells added, removed, resized and moved are 0 and held. The
command counts VDD and VSS among the rerouted nets, since their special
wiring gains the straps, and a frozen except names changes of the frozen
items, not of this figure (an except on VDD and VSS was tried and failed as
matching no change). The goal on rerouted nets is therefore written as
signal_nets_rerouted = nets_rerouted - 2, at most 0, and the layers item
holds every signal wire, all of which lie on Metal1 to Metal5. The netlist
and the fill of Metal1 to Metal5 are unchanged (the fill report differs on
TopMetal1 and TopMetal2 only, by 26 and 24 shapes).

3 IR Drop and Pad Currents
--------------------------

The table gives the static drop of each mode and net before (release 1.1,
run 14) and after, on the mended layout of section 4. The func rows are the
sign-off command's at the workload (83.29 mW), after the mend as run 17
measured it. Shift and MBIST come from ``make ir-modes`` and are
typical-corner estimates.

===== ===== ==================================== ====================================
Mode  Net   Release 1.1 (run 14)                 Release 1.2 (runs 15 and 17)
===== ===== ==================================== ====================================
func  VDD   8.84 mV (0.737%), clkbuf_8_1_0       6.30 mV (0.525%), clkbuf_14_13
            (1381.68, 2248.59)                   (1532.12, 2097.45)
func  VSS   9.06 mV (0.755%), (1011.60, 2200.35) 6.63 mV (0.552%), (1492.28, 2094.42)
shift VDD   4.41 mV (0.368%), (1362.72, 714.42)  3.44 mV (0.287%), (1809.60, 1470.42)
shift VSS   4.56 mV (0.380%), (1313.28, 1572.48) 3.63 mV (0.302%), (1313.28, 1572.48)
mbist VDD   7.94 mV (0.662%), (1339.20, 1689.66) 6.37 mV (0.531%), (1339.20, 1689.66)
mbist VSS   8.48 mV (0.707%), (1293.12, 1685.88) 6.87 mV (0.573%), (1298.40, 1685.88)
===== ===== ==================================== ====================================

The after columns are those of the mended layout (section 4). Before the
mend, pad_vss_n1's strap stood 0.1 um from a VSS stripe, which the analysis
did not join, and VSS dropped 6.78 mV (0.565%) with 8.59 mA on that pad.

The sign-off's IR analysis writes the current of every segment of its
network. flow/pad_currents.py (``make pad-currents``) sums, for each bond
pad, the segments that leave it, and fails unless the pads of a net add up
to the net's load within 1% (planted cases in its self-test). The table gives
each pad's current at the workload.

============ ============== ============== ==============
Pad          Edge           Release 1.1    Release 1.2
============ ============== ============== ==============
pad_vdd_w0   west           24.58 mA       17.18 mA
pad_vdd_e0   east           20.78 mA       13.44 mA
pad_vdd_n0   north          10.81 mA       15.83 mA
pad_vdd_n1   north           2.55 mA       10.81 mA
pad_vdd_s0   south           7.53 mA        5.32 mA
pad_vdd_s1   south           3.04 mA        6.72 mA
pad_vss_w0   west           22.29 mA       15.44 mA
pad_vss_e0   east           26.09 mA       16.65 mA
pad_vss_n0   north          11.11 mA       16.64 mA
pad_vss_n1   north           2.53 mA       10.14 mA
pad_vss_s0   south           3.74 mA        3.54 mA
pad_vss_s1   south           3.53 mA        6.87 mA
============ ============== ============== ==============

Each net carries 69.29 mA. The west and east pads' share fell from 66% to
44% on VDD and from 70% to 46% on VSS. The south pads stay low because the
logic they face (tracking, timestamps, host interface) draws little against
the macro rows and the butterfly lanes to the north.

The IR table's planted fault leaves straps out of a copy of the DEF and
must take MBIST over the limit. With the west VDD straps alone left out
(the fault of release 1.1), MBIST now reaches 9.90 mV (0.825%) and passes,
since the north and south straps take the west pad's share. The fault now
leaves out the VDD straps of the west, north and south edges (48 straps), so
the ring takes VDD from the east edge alone, and MBIST reaches 22.40 mV
(1.867%), which the table fails as intended.

4 Timing, DRC and LVS
---------------------

The straps lie over Metal5 signal wires near the pads, so the whole
sign-off ran again. Every worst setup and hold figure of every mode and
corner equals run 14's: setup +0.052 ns (tdo output) and +0.629 ns
elsewhere at the slow corner, hold +0.058 ns fast and +0.228 ns slow. Of the
99 slack items 11 moved, by at most 2 ps (recovery from rst_n in shift and
capture, 1.4199 to 1.4181 ns). The wire capacitance at the slow corner rose
by 3.4 fF in 779.6 pF and the clk_core insertion delay by 1.6 ps.

The first run (``--record``) passed 29 checks and failed drc on the one
TM1.b marker of section 1. On the mended layout drc, lvs, antenna, grid,
ir, routing and frozen were run again (build/signoff/eco2_fix) and passed.
The 16 figures of the first run stand in runs/signoff.csv, since the mended
strap moves none of them.

5 Own Checks
------------

On release 1.2's layout the own checks passed as on release 1.1: the fill
check with its planted faults, 8 chains of 1,180 to 1,181 flops with the
longest hop 191.2 um, the clock-tree report with its planted skew limit,
the reset, MBIST (5,144 cycles, both stuck bits reported) and scan-shift
simulations, the BIST_EN assertion with release 1.0's netlist and the
bypassed gate caught, and the capture patterns at zero delay and with SDF
at both corners, which now start after MBIST (run 16).

6 Not Checked
-------------

The kit's extra DRC rules were not run, as in every earlier sign-off. The
pad cells are black boxes to the DRC, so the straps' overlap with their pins
is checked only against the cells' abstract. The IR analyses model the pad
ring's bus as the pads' pin shapes and leave out the pads' own
resistance. No analysis of current density was run beyond the sizing above.
