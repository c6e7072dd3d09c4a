.. ============================================================================
.. 27_enable_hold_eco.rst : release 2.2, memory enables held in shift
.. ============================================================================

=============================================
Run 27: Release 2.2, Enable Hold ECO
=============================================

In scan shift the request, address and data flops of every SRAM port shift
random data, so on release 2.1 each macro read or wrote at every shift edge.
At the last shift of capture pattern 12, port A of work_bank3 read the word
that port B wrote, which left the output undefined (review finding C16), and
the accesses took 57.32 mW in shift against the workload's 60.16 mW (C17).
Release 2.2 holds every SRAM port's memory enable low while test_mode and
scan_en are 1, as a functional ECO on release 2.1's routed database.

1 Change
--------

The RTL change is eco/sram_enable_hold.patch. ttm_core forms
``sram_enable_hold = test_mode & scan_en``, and the twelve wrappers drive
A_MEN, and B_MEN of the two-port banks, with their request AND NOT that
signal. make applies the patch to a copy of rtl/ and synthesises the copy as
the reference of the equivalence check (55,540 cells against 55,302 for
release 2.1's RTL; the netlist is a reference only).

flow/eco_sram_enable.tcl finds the 16 enable pins, the channel that each
pin faces and the nets that carry scan_en and test_mode by query. The
library allows a fanout of eight, and a hold net that left its channel would
run over 3 mm (the first layout's single-port net was 3.4 mm, review
finding C20), so the pins are grouped by channel, west to east, eight at a
time. Each group gets one sg13g2_nand2_2 hold gate on the nearest scan_en
and test_mode nets that have room for a load, and each pin one
sg13g2_and2_1. That is the fewest cells that meet the library's limits. Its
log on release 2.1's final database:

.. code-block:: text

   [INFO FLW-0962] 2 channels, 3 hold gates.
   [INFO FLW-0965] scan_en reaches 3115 nets, test_mode 21.
   [INFO FLW-0966] u_core\/enable_hold_gate_0 (channel 1464.3-1715.0 um) at (1167.6, 1715.1): scan_en from net7306 (56.4 um), test_mode from net10578 (261.6 um).
   [INFO FLW-0966] u_core\/enable_hold_gate_1 (channel 2063.0-2463.0 um) at (836.6, 2062.8): scan_en from net23121 (17.6 um), test_mode from net15146 (692.5 um).
   [INFO FLW-0966] u_core\/enable_hold_gate_2 (channel 2063.0-2463.0 um) at (1968.8, 2463.1): scan_en from net7733 (51.2 um), test_mode from net12750 (1225.8 um).
   [INFO FLW-0970] 44141 wire shapes near the targets blocked for placement.
   [INFO FLW-0968] 19 cells placed, the farthest 9.1 um from its target.
   [INFO GRT-0302] Inserted 4 jumpers for 3 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0969] ECO added 19 cells and rerouted 41 nets: ...

Every cell of release 2.1 is LOCKED around the detailed placement, so only
the 19 new cells are placed, each 20 um in front of the pin that it drives.
Only the nets whose pins changed lose their wiring: the 16 request nets, the
16 new enable nets, the three hold nets and the three scan_en and three
test_mode nets that the hold gates tap.

2 Goals and the Rerouted Neighbours
-----------------------------------

The configuration ttm_chip_eco3 includes the locked limits unchanged, keeps
the power goal of 74.9 mW and the outline goal, and compares the ECO's DEF
with release 2.1's final DEF. Its goals were set from the change's size
before the first sign-off run, and tightened once since.

The first sign-off run (build/signoff/eco3_dev) passed every check but two:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 52 (at most 41)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ttm_chip_eco3: run once with --record, and commit it

The record was not yet written, as planned. The 11 nets over the goal were
neighbours that the router had moved. Their changed wires lay on Metal2 and
Metal3 beside the new cells, which stood on the wires that drop to the
macros' address pins (code_bank0 A_ADDR[0] and [1], code_bank1 A_ADDR[6],
frame1_bank0 A_ADDR[2] and [3]), and on Metal5 beside the long test_mode
wire of the upper channel's west hold gate. The router loads the wires
that are there and moves them to make way for the new pins' access, and
listing every other net as first to route (``-first_nets``) changed
nothing (8 neighbours). Two changes followed.

- The new cells are placed 20 um in front of their pins, clear of the pin
  edge. 7 neighbours were left, each with a Metal2 wire over a new cell.
- Every Metal1 and Metal2 shape, and every Via1 and Via2 cut, of the other
  nets within 40 um of a target is a placement blockage while the new cells
  are placed, and the blockages are removed before routing. No neighbour
  moves then, and no antenna diode is needed, so the goal on cells added was
  tightened from 20 to 19.

================================ ========== ========== ==========
Figure                           Goal       First run  Final
================================ ========== ========== ==========
cells_added                      <= 19      20         19
cells_moved                      <= 0       0          0
nets_rerouted                    <= 41      52         41
ports, pins, pin order, outline  unchanged  unchanged  unchanged
placement, clock tree            unchanged  unchanged  unchanged
================================ ========== ========== ==========

The counts of the final layout come from a comparison of its DEF with
release 2.1's (22 changed nets and 19 new ones) and from the record run
below.
