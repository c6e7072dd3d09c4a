.. ============================================================================
.. 37_release_2_5.rst : release 2.5 from a fresh clone
.. ============================================================================

======================================
Run 37: Release 2.5 from a Fresh Clone
======================================

Run 37 built the spaced floorplan's base layout, the ECO of release 2.2 on
it and the ECO of release 2.4 on that from a fresh clone of commit ded01eb
with ``make signoff SIGNOFF_ARGS=--release``. The layout stages took about
11 minutes, and the DEFs are byte for byte those of run 36. Three own checks
and the sign-off's record check failed on causes outside the layout, which
commits 8bbd935 to 279e2a6 fixed. The failed targets were then run again in
the same clone after a pull, which changed no layout input, and the
ttm_chip configuration was run again on its own. The table gives the order.

====================================== ==================== ===========================================
Step                                   Commit               Result
====================================== ==================== ===========================================
Layouts, sign-off of ttm_chip          ded01eb              29 passed, record failed (cell area 3.5%
                                                            below the recorded figure, 10 fewer
                                                            excepted endpoints)
Own checks of the layout and netlist   ded01eb              all passed but the pattern, top-up and
                                                            grade targets (section 2)
Record figures renewed                 de6b838              placement and exceptions only
Release run of ttm_chip_eco4           ded01eb, record      SIGNOFF PASS, 31 checks
                                       read at de6b838
Pattern, top-up and grade targets      8bbd935 to a709556   section 2
DRC windows                            279e2a6              section 3
Sign-off of ttm_chip                   a709556              SIGNOFF PASS, 30 checks
====================================== ==================== ===========================================

.. code-block:: text

   SIGNOFF PASS ttm_chip_eco4: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ttm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

1 Layout
--------

The spaced floorplan's layout holds 1,807 fewer hold delay cells and 942
fewer buffers than release 2.4's (69,055 placed cells against 72,095), and
clk_core's skew at the slow corner is 0.237 ns against 0.277 ns. The worst setup end other than tdo is now a peak finder register at
+0.335 ns, against +0.602 ns. The table gives the release beside release 2.4.

====================================== ======================== ========================
Figure                                 2.4 (run 35)             2.5 (run 37)
====================================== ======================== ========================
Setup WNS, slow (ns)                   +0.050 (tdo)             +0.053 (tdo)
Setup, every other end, slow (ns)      +0.602                   +0.335
Hold WNS, slow; fast (ns)              +0.082; +0.078           +0.270; +0.070
Workload power (mW)                    60.17                    59.54
IR drop, workload, VDD; VSS            0.389%; 0.429%           0.388%; 0.428%
IR drop, shift, VDD; VSS               0.255%; 0.267%           0.252%; 0.264%
IR drop, MBIST, VDD; VSS               0.414%; 0.458%           0.413%; 0.455%
clk_core skew, slow; fast (ns)         0.277; 0.167             0.237; 0.174
Chains; longest hop                    1,180 to 1,181; 188.2 um 1,180 to 1,181; 195.3 um
Placed cells; cell area (um2)          72,095; 1,204,591        69,055; 1,162,181
MBIST cycles, RTL; netlist             5,172; 5,144             5,172; 5,144
Coverage, lines and branches           98.7%, 97.0%             98.7%, 97.0%
Mutants, all and control               90.0%, 85.0%             90.0%, 85.0%
DRC; LVS                               0; clean                 0; clean
====================================== ======================== ========================

The fill check with its ten planted faults, the chains, the clock trees with
their planted skew limit, the reset, MBIST and scan-shift simulations, the
ECO netlist check, the BIST select and memory enable assertions with their
faults, the enable timing, the IR table of the three modes with its strap
fault and the pad currents passed on the first try.

2 Patterns and Grade
--------------------

Three faults outside the layout stopped the pattern targets.

- The traced chains are 1181 1181 1181 1180 1180 1180 1180 1180 flops long,
  and the top-up set's lengths guard refused them. atpg.py wrote the set
  again on release 2.5's netlist with the same seed (300 patterns in 5
  chunks, 794 s on 4 threads), with its proofs (commit 65583d9).
- The clock tree feeds work_bank0's A_CLK and B_CLK from two leaf buffers,
  and the collision monitor asked for one net. It now asks that both pins
  reach the same clock pad through the same gates and parity, and a copy
  with B_CLK moved to the clk_adc pad is refused (commit 8bbd935).
- At the slow corner the SDF writer joined the rising and falling hold
  checks of work_bank1's A_REN (0.4559 ns each) into one entry without an
  edge, which the simulator left unapplied. fit-sdf now splits such an
  entry, and the slow corner applies all 172,216 timing checks. The list of
  unapplied entries holds 13 wires to antenna diodes, which is this layout's
  count, not 20 (commit a709556). The entry was found by annotating copies
  of the SDF with half of the remaining checks removed.

After the fixes, every chunk of the production set passed against the
placed netlist with both ECOs written in, at zero delay (642,464 bits in
chunk 0, 0 masked, no collision) and timed at slow and fast (0 timing check
violations, all 172,216 timing checks applied at each corner). The planted
faults were caught: the stuck D of acc[0] (18 miscompares), SCAN_CFG on the
other domain (133,996 miscompares) and the 100 ns setup limit at
work_bank0's B_DIN[0] (one violation at each corner).Every top-up chunk passed at zero
delay and timed at both corners, with all timing checks applied and none
violated.

The grade gives 91.12% test coverage of 342,445 collapsed faults (90.96% on
release 2.4), above the listed 90.9% and below the target of 95%. The
injection check drew 88 DT, 12 DF and 30 ND faults. Every DT and DF fault
agreed, the planted undetected fault listed as detected was refused, and
the grade made with sg13g2_xnor2_1 inverted gave 24 faults that disagree
with the bench. Eleven ND faults miscompared, and each changes the shift:
RESET_B stuck at 0 at six flops, SCE stuck at 0 at one, two buffers of the
scan enable tree (into 7 and 5 SCE pins) and two of the reset tree (into 6
and 7 RESET_B pins). The check therefore fails, as signoff/pending lists.

3 DRC in Windows
----------------

``make drc-windows-2.4`` with commit 279e2a6's kit list found no marker on
release 2.5's GDS. Both decks ran on the 16 windows and on each of the 18
kit cells alone, six at a time beside the other runs. The deck runs took
between 1 and 50 minutes each, and the target about 85 minutes. The summary is in
runs/reports/drc_windows_run37.txt:

.. code-block:: text

   kit's own   Pad.kR                    11232   also in the cell alone, not counted
   kit's own   metal1_pin_Offgrid         4096   also in the cell alone, not counted
   bond pads   Pad.d1R                     146   where a bond pad meets its I/O cell, not counted
   bond pads   Pad.fR_M2                   543   where a bond pad meets its I/O cell, not counted
   seal ring   Seal.n                       12   on a ring that the window cuts, not counted
   0 markers counted in window cores, 91287 in margins dropped
   PASS: no marker

Pad.kR is the kit's bond pad alone (144 markers, TopVia2 under the pad), and
the off-grid Metal1 pins are the one-port SRAMs' own (512 in each). Pad.d1R
asks 11.2 um from a pad opening to Activ, and the kit's bond pad lies 8.1 um
from its I/O cell's Activ.

The release run's own ``drc-windows`` at commit ded01eb took its kit list
from a make variable that the top Makefile does not read, so it ran without
the SRAMs' layouts alone. On the base layout's GDS it counted only 4,096
off-grid Metal1 pin markers, as many as the eight one-port SRAMs give alone,
and it was stopped before release 2.5's GDS. Commit 279e2a6 takes the kit's
SRAM folder instead. Run again with it, ``make drc-windows-2.1`` found no
marker on the base layout's GDS either (0 counted, the same kit-own, pad
and seal ring counts as on release 2.5's GDS, 91,287 markers in margins
dropped).

4 Not Checked
-------------

No single ``make signoff`` run from one commit holds every result, since the
targets of section 2 were run again after their fixes in the same build.
The sign-off's own extra-rule configuration (ttm_chip_drc) was not retried
in this run. The timed pattern runs time each pattern's capture edge at
80 ns after its last shift, so no launch and capture at the mission period
is simulated. The summary lines are in runs/reports/signoff_run37.txt, the
grade and injection excerpt in runs/reports/fault_grade_run37.txt, the
window counts in runs/reports/drc_windows_run37.txt and the timing
excerpts of each mode in runs/reports/timing_*.txt.
