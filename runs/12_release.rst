.. ============================================================================
.. 12_release.rst : release 1.0 from a fresh clone
.. ============================================================================

===================
Run 12: Release 1.0
===================

Release 1.0 was built from a fresh clone of commit 90b67a6 with an empty
build folder, by ``make signoff SIGNOFF_ARGS=--release``. The target
rebuilt the chip from synthesis through the hold ECO to the sealed and
filled GDS and the views, ran the sign-off command as a release run, and
ran every own check beside and after it. The release run of the command is
therefore this target's own run, not a second one.

1 Result
--------

The sign-off command gave SIGNOFF PASS with 30 checks passed and nothing
open (build/signoff/full of the clone). Its record check compared the 17
recorded figures with runs/signoff.csv and passed, and every figure equals
run 11's: the rebuilt layout is the same, and the timing excerpts of every
mode match run 11's line for line. The kit's extra DRC rules were left out,
as the command does for a release of over 10,000 cells.

================================ ==========================================
Figure                           Release run
================================ ==========================================
Verdict                          SIGNOFF PASS, 30 checks, nothing open
Setup, slow corner               +0.052 ns (tdo), +0.629 ns elsewhere
Hold                             +0.058 ns (fast), +0.228 ns (slow)
IR drop, workload                0.76% (9.06 mV) at 83.3 mW
DRC, LVS                         0 markers, clean
Cells                            54,576 synthesized, 68,518 placed
Wall time, make signoff          4,652 s (sign-off command 3,775 s)
================================ ==========================================

2 Own Checks
------------

The own checks in the same target passed but one: the fill check and its
ten planted faults, the clock-tree report and its planted skew limit, the
reset, MBIST and scan-shift simulations of the routed netlist with their
planted faults, the capture patterns at zero delay with both planted
faults, the IR table of the workload, shift and MBIST (0.76%, 0.38% and
0.71% at worst) and its planted strap fault, and the timing excerpts. The
capture patterns with slow-corner delays failed at code_bank1's read
registers, as in run 11, since commit 90b67a6 precedes the fix of the SDF
fitting (commit 5aa19e5). ``make sim-patterns`` was then run again in the
same clone at commit 27d2275, which changes no design file, and its result
is below.

The table gives that run (929 s).

================================ ==========================================
Run                              Result
================================ ==========================================
Placed reference, zero delay     68 patterns, 288 bits masked
Routed netlist, zero delay       642,176 bits compared, 0 miscompares
Routed netlist, slow SDF         36 patterns, 339,904 bits compared, 0
                                 miscompares, 0 timing-check violations
Routed netlist, fast SDF         the same
Stuck-at 0 on a mixer flop's D   caught, 14 miscompares
SCAN_CFG on the other domain     caught, 144,007 miscompares
================================ ==========================================

3 Not Checked
-------------

The release does not check the SRAMs' A_BIST_EN timing, which the kit's
library does not describe (review finding C6), nor the kit's extra DRC
rules. The capture patterns with delays cover 36 of the 68 patterns.
