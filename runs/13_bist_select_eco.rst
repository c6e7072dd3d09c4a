.. ============================================================================
.. 13_bist_select_eco.rst : release 1.1, BIST select held in test mode
.. ============================================================================

=============================================
Run 13: Release 1.1, BIST Select ECO
=============================================

Release 1.0 left one design risk open (review finding C6). The MBIST
controller's bist_en register is a scan cell, so in shift it toggles with the
chain data and reaches A_BIST_EN and B_BIST_EN of all twelve SRAMs. At
code_bank1 it arrived 0.73 ns after the SRAM clock at the slow corner, inside
the 0.79 to 0.89 ns hold window of the address and data pins, and the kit's
library has no arc or check on BIST_EN that would show it. Release 1.1 holds
every BIST_EN pin at 0 while test_mode is 1, by a functional ECO on release
1.0's routed database.

1 Change
--------

The RTL change is eco/sram_bist_en.patch: the twelve SRAM wrappers take
``sram_bist_en = bist_en & ~test_mode`` in place of bist_en. test_mode is
static through a pattern, while scan_en moves at every capture, so test_mode
is the control. make applies the patch to a copy of rtl/ and synthesises the
copy as the reference of the equivalence check (54,697 cells against 54,576
for release 1.0's RTL; the netlist is a reference only).

flow/eco_bist_en.tcl finds the tree from the bist_en register to the BIST_EN
pins by query and puts the gate in front of its first repeater, which is the
fewest cells that can do it. Its log on release 1.0's final database:

.. code-block:: text

   [INFO FLW-0986] rebuffer11549 roots the tree to 16 BIST_EN pins, with 1 other loads on its output.
   [INFO FLW-0987] test_mode is taken from net16529, 75.84 um from the root.
   [INFO FLW-0989] Gate placed at (1171.68, 1538.46).
   [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0990] ECO added 1 cells and rerouted 4 nets: u_core\/u_mbist\/bist_en, u_core\/sram_bist_en, net11549, net16529.

The gate is one sg13g2_nor2b_1 (Y = B_N and not A), u_core/sram_bist_en_gate,
with B_N on the register's net and A on the test_mode buffer tree's net that
passes nearest. The one load of the first repeater that is not part of the
tree, a gate of the controller's own next-state logic, moved back to the
register's net. Every cell of release 1.0 was LOCKED around the detailed
placement, so only the gate was placed, in room made by removing the fill
cells within 20 um. Only the four nets whose pins changed lost their wiring.
The router's antenna pass put one jumper on one of them, and detailed routing
ended with no violation. The metal fill was then made again on the new GDS.

The first run named the gate and its net with a plain slash, whereas every
flat name of the database escapes it. The extraction's parasitics of the four
nets then matched no pin, and the clock-tree report stopped on five nets
without parasitics. The names are escaped since (commit 286e242).

2 Frozen Start and Goals
------------------------

The configuration ttm_chip_eco1 includes the locked limits unchanged and
compares the ECO's layout with release 1.0's final DEF. Its goals were set
from the change's size before the first sign-off run: one cell added, none
moved, four nets rerouted.

The frozen check of the sign-off run (build/signoff/eco1_dev) found every
kept item unchanged, and the goals met at their bounds:

================================ ========== ==========
Item or figure                   Goal       Measured
================================ ========== ==========
ports, pins, pin order, outline  unchanged  0 changes
placement, clock tree            unchanged  0 changes
cells_added                      <= 1       1
cells_moved                      <= 0       0
cells_removed, cells_resized     (none)     0, 0
nets_rerouted                    <= 4       4
================================ ========== ==========

3 Sign-off
----------

The sign-off command's run of ttm_chip_eco1 on the ECO's sealed and filled
GDS (build/signoff/eco1_dev, with --record) ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 984 s
   PASS  slack        99 of 99 items passed, 3037 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ttm_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Equivalence proved all 9,533 registers of the final netlist against the
patched RTL's synthesis, with scan_en and test_mode at 0. The table compares
the run with release 1.0's (run 11). The one gate moves no figure beyond the
wire length and the cell area.

================================ ================== ==================
Figure                           Release 1.0        Release 1.1
================================ ================== ==================
Setup, slow corner               +0.052 ns (tdo)    +0.052 ns (tdo)
Hold                             +0.058 ns          +0.058 ns
IR drop, workload                0.755% (9.06 mV)   0.755% (9.06 mV)
Power                            83.29 mW           83.29 mW
Cell area                        1,190,074 um2      1,190,083 um2
Wire length                      4,637,263 um       4,637,368 um
DRC, LVS                         0 markers, clean   0 markers, clean
Coverage, lines and branches     98.7%, 97.0%       98.7%, 97.0%
Mutants, all and control         96.7%, 80%         96.7%, 80%
================================ ================== ==================

4 BIST_EN Assertion
-------------------

The scan-shift and capture-pattern benches now check that no SRAM BIST_EN
pin changes once test_mode has been high for 100 ns, and fail on any move.
The runs below were made on release 1.0's routed netlist, on that netlist
with the gate put in by tests/netlist/bist_gate.py, and on the ECO's routed
netlist.

=============================================== ===============================================
Run                                             Result
=============================================== ===============================================
Shift, release 1.0 routed netlist               fails: 1,424 events, 88 moves on each of the
(``sim-bist-select-release``)                   16 pins, the first 0 to 1 at 45,060 ns
Shift, release 1.0 with the gate                passes, 0 moves
Shift, release 1.1 routed netlist               passes, 0 moves (``sim-final``, with reset,
                                                MBIST 5,144 cycles and both stuck bits)
Gate bypassed in release 1.1's netlist          fails: 1,424 events (caught)
(``sim-bist-select-fault``)
Capture patterns, release 1.0 routed netlist    fails: 619,072 events
Capture patterns, zero delay, release 1.1       641,365 bits compared, 1,099 masked,
against the gated placed netlist                0 miscompares, 0 moves
Stuck-at and swapped-domain faults              caught: 14 and 145,659 miscompares
Timed patterns, release 1.1 with its own SDF,   pass at slow and fast: 0 miscompares, 0
36 patterns, the kit's SRAM limits              timing-check violations, 0 moves
Timed patterns, release 1.0 with the gate,      pass at slow and fast: 641,365 bits, 0
all 68 patterns, the kit's SRAM limits          miscompares, 0 violations (gate not annotated)
=============================================== ===============================================

The timed runs keep the kit's negative SRAM setup and hold limits (4,653 at
the slow corner and 4,644 at the fast one). Release 1.0 passed only with those
raised to zero, which is now an option that no target uses. The simulator
reports 12 infeasible negative-limit sets at the slow corner without naming
them; the runs pass with them.

The reference now reads the SRAMs through their functional ports in shift,
whose words are unknown in the simulation, so 1,099 read-register bits
unload unknown against 288 before. The mask limit of the pattern runs rose
from 400 to 1,500 bits with it.

5 Not Checked
-------------

The ECO ran no hold repair, since the sign-off run found hold met
(+0.058 ns) with the gate in place. The timed pattern runs on release 1.1's
netlist cover 36 of the 68 patterns. Which SRAM reads make the 1,099 unknown
bits was not traced. Release 1.0's own netlist simulations now fail on the
assertion, as they must. The kit's extra DRC rules were not run, as for
release 1.0.
