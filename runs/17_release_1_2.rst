.. ============================================================================
.. 17_release_1_2.rst : release 1.2 from a fresh clone
.. ============================================================================

===================
Run 17: Release 1.2
===================

Release 1.2 was built from a fresh clone of commit 98588f4 with an empty
build folder, by ``make signoff SIGNOFF_ARGS=--release``. The target rebuilt
release 1.0 from synthesis through the hold ECO to the sealed and filled GDS,
ran the BIST select ECO of release 1.1 and the supply strap ECO of release
1.2 on the databases before them, filled each GDS and wrote release 1.2's
views. It then ran the sign-off command on ttm_chip_eco2 as a release run,
and every own check on release 1.2's layout beside it.

1 Result
--------

The release run gave SIGNOFF PASS with 31 checks passed and nothing open.
The record check compared 18 recorded figures with runs/signoff.csv (run
15) and passed, so the rebuilt layout equals the one signed off there. The
whole target took 4,550 s of wall time, of which the sign-off run took about
3,450 s (runs/reports/signoff_run17.txt).

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 930 s
   PASS  ir           2 of 2 items passed, 2860 s
   PASS  drc          3 of 3 items passed, 3033 s
   PASS  lvs          27 of 27 items passed, 3441 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ttm_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults

The table gives release 1.2's figures from this run.

================================ ==========================================
Figure                           Release 1.2, run 17
================================ ==========================================
Verdict                          SIGNOFF PASS, 31 checks, nothing open
Change from release 1.1          8 straps, 0 cells added, removed, resized
                                 or moved, 0 signal nets rerouted, every
                                 frozen item unchanged
Setup, slow corner               +0.052 ns (tdo), +0.629 ns elsewhere
Hold                             +0.058 ns (fast), +0.228 ns (slow)
IR drop, workload                0.552% (6.63 mV) on VSS, 0.525% on VDD,
                                 at 83.29 mW
DRC, LVS                         0 markers, clean
Wall time, make signoff          4,550 s
================================ ==========================================

2 Own Checks
------------

Every own check of the target passed on release 1.2's layout in the same
run. The IR table, the pad currents and the clock-tree report are in
runs/reports (ir_modes_run17.txt, pad_currents_run17.txt,
clock_tree_run17.txt), and the timing excerpts of every mode were written
from this run.

================================ ==========================================
Check                            Result
================================ ==========================================
Fill check, ten planted faults   pass, every fault caught
Chains and hops, final layout    8 chains of 1,180 to 1,181 flops, longest
                                 hop 191.2 um, the planted move caught
Clock trees                      clk_core skew 0.271 ns slow, 0.151 ns fast,
                                 the planted skew limit caught
Reset, MBIST, scan shift         pass; MBIST 5,144 cycles, both stuck bits
                                 reported with macro and address
BIST_EN assertion                0 moves on release 1.2; release 1.0's
                                 netlist and the bypassed gate caught
Capture patterns, zero delay     MBIST first, 642,464 bits, 0 masked,
                                 0 miscompares, stuck-at and swapped domain
                                 caught
Capture patterns, slow and fast  36 patterns, 340,128 bits each, 0
                                 miscompares, 0 timing-check violations,
                                 with the kit's own SRAM limits (813 s)
IR drop by mode                  func 0.552%, shift 0.302%, MBIST 0.573%
                                 (shift and MBIST are typical-corner
                                 estimates)
IR strap fault                   west, north and south VDD straps left out
                                 (48): MBIST 1.867%, caught
Pad currents                     12 pads, 69.29 mA a net, largest 17.18 mA
                                 (pad_vdd_w0), self-test cases judged
================================ ==========================================

3 Not Run
---------

The configurations of releases 1.0 and 1.1 were not run in this target,
which judges release 1.2 alone. Their own targets (``make signoff-1.0`` and
``make signoff-1.1``) remain, and run 14 is their last release run. The
kit's extra DRC rules were not run.
