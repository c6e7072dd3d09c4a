.. ============================================================================
.. 34_epoch_drop_eco.rst : release 2.4, epoch and drop flag ECO
.. ============================================================================

=============================================
Run 34: Release 2.4, Epoch and Drop Flag ECO
=============================================

Two functional defects of release 2.3's RTL start release 2.4 (review
findings C39 and C40). A negative code frequency can hold the code phase for
one sample, and a channel took an epoch at every sample with half_chip 2045,
so a stall on P = 0 gave a second record from a one-sample accumulation,
whose q and prompt the loops then took. STATUS bit 12 came from the frame
writer's own writing AND mbist_hold, which is set with acquisition disabled
and misses a frame that acquisition is processing while the writer waits.
Both are mended in one functional ECO on release 2.2's routed database.

1 Change
--------

eco/epoch_stall.patch gates the wrap term of the epoch with code_carry != 0,
the carry that brought the channel to its half-chip, and
eco/mbist_dropped.patch sets the flag from mbist_hold AND ((writing AND
acq_enable) OR acq_busy). The specification's epoch rule, the reference model
and the tracking case generator take the same rule. The patched copy
synthesises to 56,108 cells, as the reference of the equivalence check only.

flow/eco_targets.py finds the nets in release 2.2's netlist by their
function, computed from the kit's Liberty. In each channel exactly one net
carries half_chip == 2045 over the 11 half_chip and 2 code_carry flops, and
its one load forms the inverted epoch. The flag's D comes from one AND2 whose
A pin takes the writer's state. flow/eco_epoch_drop.tcl then adds an
sg13g2_o21ai_1 and an sg13g2_inv_1 in each channel and an sg13g2_a21o_1 in
front of the flag's AND, places them beside the cells that they drive with
every other cell locked, and routes only the nets whose pins changed. Its
log:

.. code-block:: text

   [INFO FLW-0982] Channel 0: _001816_ gated by ...code_carry\[0\] and ...code_carry\[1\] into 1 load pins.
   [INFO FLW-0982] Channel 1: _001095_ gated by ...code_carry\[0\] and ...code_carry\[1\] into 1 load pins.
   [INFO FLW-0983] Drop flag: _067910_/A takes u_core\/u_capture\/u_writer\/drop_source.
   [INFO FLW-0986] 5 cells placed, the farthest 5.2 um from its target.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0987] ECO added 5 cells and rerouted 14 nets: ...

2 Goals and the Antenna Repair
------------------------------

signoff/ttm_chip_eco4.toml includes the locked limits, keeps the power and
outline goals, freezes ports, pins, pin order, outline, placement and clock
tree against release 2.2's DEF, and holds cells_added <= 5, cells_moved = 0
and nets_rerouted <= 14, set from the change before its first layout.

The first layout rerouted 16 nets. The two extra ones (net2370 and
u_core/sram_enable_hold_0, both on release 2.2's hold gates, hundreds of
microns from the new cells) each took a Metal3 to Metal4 to Metal3 jumper
from repair_antennas, which judges every net by its global route
(``GRT-0012 Found 2 antenna violations``). The routed wires of both pass the
antenna check. The same steps on release 2.2's database with no change and
no antenna repair changed no net, so the repair was dropped from the ECO,
which now fails if check_antennas finds a violation after detailed routing.
The second layout reroutes exactly the 14 nets.

============================== ================== ==================
Figure                         First layout       Second layout
============================== ================== ==================
Cells added; moved             5; 0               5; 0
Nets rerouted                  16 (goal 14)       14
Antenna check after routing    0                  0
============================== ================== ==================

3 Sign-off and Own Checks
-------------------------

The record run of ttm_chip_eco4 on the second layout gave SIGNOFF PASS with
30 checks and wrote its 15 figures to runs/signoff.csv. Every timing figure
equals release 2.2's: setup +0.050 ns at the tdo output budget and +0.602 ns
at every other end, which bounds the new paths, and hold +0.078 ns at the
fast corner and +0.082 ns at the slow one. The locked chip testbench passes
on the patched RTL and on both netlists.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  goals        7 of 7 items passed
   figures: bench_frame_cycles=21880 bench_mbist_cycles=5172 synth_cells=56108 power_mw=60.173 setup_slack_ns=0.049525 hold_slack_ns=0.077832
   SIGNOFF PASS ttm_chip_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

The table compares the release with release 2.2 (run 29).

=================================== ===================== =====================
Figure                              2.2 (run 29)          2.4 (run 34)
=================================== ===================== =====================
Placed cells; cell area (um2)       72,090; 1,204,549     72,095; 1,204,591
Workload power (mW)                 60.17                 60.17
IR drop, workload, VDD; VSS         0.389%; 0.429%        0.389%; 0.429%
Lines; branches covered             98.7%; 97.0%          98.7%; 97.0%
Mutants, all; control               90.0%; 85.0%          90.0%; 85.0%
MBIST cycles, routed netlist        5,144                 5,144
Stuck-at test coverage (collapsed)  90.96% of 343,791     90.96% of 343,806
=================================== ===================== =====================

The sign-off's mutant survivors are release 2.2's four, each killed by a unit
testbench (``make unit-mutants``, 10 of 10 killed with the two old rules of
this release). On the routed netlist the reset runs, the MBIST run with both
planted SRAM faults and the scan shift of every chain pass (``make
sim-final``). All 368 capture patterns pass at zero delay against the placed
netlist with both ECOs written in, and the grade gives 90.96% (DT 262,868,
DF 35,300, DR 429, DM 2,412, UT 12,868, ND 29,929). ``make
check-eco-netlist`` finds the new epoch function in both channels and the
drop source on the flag's gate of the final netlist, and fails on release
2.2's. The timed pattern runs and the injection check were left to the
release run (run 35).
