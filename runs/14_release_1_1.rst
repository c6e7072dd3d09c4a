.. ============================================================================
.. 14_release_1_1.rst : release 1.1 from a fresh clone
.. ============================================================================

===================
Run 14: Release 1.1
===================

Release 1.1 was built from a fresh clone of commit 1e8b5a3 with an empty
build folder, by ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_BASE_ARGS=--release``. The target rebuilt release 1.0 from synthesis
through the hold ECO to the sealed and filled GDS, ran the BIST select ECO
on that database, filled its GDS and wrote its views. It then ran the
sign-off command on both configurations side by side, as release runs, and
every own check on release 1.1's layout beside them.

1 Result
--------

Both release runs gave SIGNOFF PASS with nothing open: ttm_chip_eco1 with 31
checks passed (frozen, goals and record among them) and ttm_chip with 30. The
record checks compared 17 recorded figures of each configuration with
runs/signoff.csv and passed, so the rebuilt layouts equal those of runs 11
and 13. The whole target took 4,999 s of wall time, of which the two
sign-off runs took about 4,100 s side by side (runs/reports/signoff_run14.txt).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1145 s
   PASS  slack        99 of 99 items passed, 3554 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ttm_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ttm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The table gives release 1.1's figures from this run.

================================ ==========================================
Figure                           Release 1.1, run 14
================================ ==========================================
Verdict                          SIGNOFF PASS, 31 checks, nothing open
Change from release 1.0          1 cell added, 0 moved, 4 nets rerouted,
                                 ports, pins, outline, placement and clock
                                 tree unchanged
Setup, slow corner               +0.052 ns (tdo), +0.629 ns elsewhere
Hold                             +0.058 ns (fast), +0.228 ns (slow)
IR drop, workload                0.755% (9.06 mV) at 83.29 mW
DRC, LVS                         0 markers, clean
Wall time, make signoff          4,999 s
================================ ==========================================

2 Own Checks
------------

Every own check of the target passed on release 1.1's layout in the same
run. The IR table and the clock-tree report are in runs/reports
(ir_modes_run14.txt, clock_tree_run14.txt), and the timing excerpts of every
mode were written from this run.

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
BIST_EN assertion                0 moves on release 1.1; release 1.0's
                                 netlist and the bypassed gate caught
Capture patterns, zero delay     641,365 bits, 1,099 masked, 0 miscompares,
                                 stuck-at and swapped domain caught
Capture patterns, slow and fast  36 patterns, 339,479 bits, 0 miscompares,
                                 0 timing-check violations, with the kit's
                                 own SRAM limits
IR drop by mode                  func 0.755%, shift 0.380%, MBIST 0.707%
                                 (shift and MBIST are typical-corner
                                 estimates), strap fault caught at 1.867%
================================ ==========================================

3 Not Checked
-------------

The kit's extra DRC rules were not run, as the command leaves them out of a
release of this size. The timed capture patterns cover 36 of the 68
patterns, and no pattern has an at-speed launch and capture pair.
