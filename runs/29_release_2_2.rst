.. ============================================================================
.. 29_release_2_2.rst : releases 2.1 and 2.2 from a fresh clone
.. ============================================================================

===================
Run 29: Release 2.2
===================

Release 2.2 is the enable hold ECO of run 27 on release 2.1's routed
database. ``make signoff SIGNOFF_ARGS=--release`` rebuilds release 2.1 with
the base flow, makes the ECO, fills both GDS, writes release 2.2's views,
runs the sign-off command on ttm_chip (release 2.1) and ttm_chip_eco3
(release 2.2, with ``--release``) beside every own check of release 2.2,
and then the IR table, its fault, the pad currents and the timing excerpts.

1 First Attempt
---------------

The first clone (commit 86c6689) ran the two sign-off configurations side
by side with six jobs each. The base flow and the ECO gave the same DEF and
netlist as the record run of run 27 (equal checksums), and the filled GDS
of release 2.2 was the same layout (KLayout's layout comparison). Every own
check passed, all 68 patterns among them, and ttm_chip gave SIGNOFF PASS
with 30 checks. The run of ttm_chip_eco3 stopped after its coverage check,
since the machine ran out of memory and the kernel ended its driver
(10.1 GB), and the target failed on the missing report:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 2921 s
   FAIL no sign-off report build/signoff/ttm_chip_eco3/report.json for the func row
   Out of memory: Killed process 9655 (python3) total-vm:15241248kB, anon-rss:10148764kB

Two runs of the sign-off, the timed pattern runs and the sign-off's own
extra-rule job, still running on release 2.1 (below), had shared 47 GB. The
target now runs the two configurations one after the other (commit
e042420), and the extra-rule job was stopped.

2 Release Run
-------------

Commit e042420 was cloned into an empty folder, with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--release`` ran there in 6,601 s and ended
without an error. The base flow, the ECO, fill and views took about 6
minutes, the sign-off of ttm_chip 50 minutes (2,980 s to its last check) and
the release run of ttm_chip_eco3 48 minutes after it (2,877 s), and the IR
table, its fault, the pad currents and the timing excerpts 7 minutes at the
end. The own checks ran beside the first sign-off run.

.. code-block:: text

   SIGNOFF PASS ttm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 781 s
   PASS  slack        99 of 99 items passed, 2067 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=60.172 period_ns=8.333 setup_slack_ns=0.049525 hold_slack_ns=0.077854 ...
   SIGNOFF PASS ttm_chip_eco3: 31 passed; not applicable: rebuilt, levels, faults

The final DEF and netlist of both releases equal those of the first attempt
and of the record run (run 27), and every figure of the record run was
repeated (record, 17 of 17). The summary lines of both runs are in
runs/reports/signoff_run29.txt, and the IR table, pad currents, clock-tree
report, enable timing and timing excerpts of release 2.2 beside them.

Every own check passed: the fill check and its ten planted faults, the chain
lengths (1,180 to 1,181) and hops (188.2 um), the clock-tree report (clk_core
skew 0.277 ns slow, 0.167 ns fast) and its skew fault, the reset, MBIST and
scan-shift simulations with their faults, the enable assertion with no
violation in 19,968 shift edges, all 68 capture patterns at zero delay and
with SDF at slow and fast (642,464 bits each, 0 miscompares, 0 timing check
violations, 1,372 s for both corners) with their two faults, the collision
marking of the constructed set (32 bits) and its planted set, the BIST
select bypass, the enable assertion on release 2.1's netlist (13,856
violations) and on the bypassed hold (13,856), the enable timing (worst
+3.999 ns setup, +0.152 ns hold), and the IR table (shift 0.267% on VSS)
with its strap fault, caught at 1.700%.

============================== ======================== ========================
Figure                         Release 2.1 (run 26)     Release 2.2 (this run)
============================== ======================== ========================
Workload power                 60.16 mW                 60.17 mW
Shift power, grid load         57.32 mW, 46.02 mW       51.64 mW, 40.34 mW
Setup, slow (tdo; other ends)  +0.050 ns; +0.604 ns     +0.050 ns; +0.602 ns
Hold, slow; fast               +0.091 ns; +0.078 ns     +0.082 ns; +0.078 ns
Cell area                      1,204,372 um2            1,204,549 um2
Wire length                    4.683 m                  4.691 m
Placed cells                   72,071                   72,090
Timed capture patterns         36 pass (all 68 on 2.0:  68 pass
                               pattern 12 fails)
Mutants, all and control       90.0%, 90.0%             90.0%, 85.0%
Sign-off                       SIGNOFF PASS, 30 checks  SIGNOFF PASS, 31 checks
============================== ======================== ========================

The slow hold end of both releases is twiddle_bank1's A_DIN[16], whose net
was not rerouted. It reads 9 ps less on release 2.2, and the cause of that
change was not traced.

3 The Sign-off's Extra-Rule Job
-------------------------------

The configuration ttm_chip_drc was run once more, on release 2.1's checked
GDS, in the folder of run 26's clone (``signoff run
signoff/ttm_chip_drc.toml --only drc -j 2``). Its main decks ended within
40 minutes, and its extra-rule job (KLayout, flat, one thread, 8.1 GB) had
written no marker file after 3 h 40 min, when it was stopped to give the
release run its memory. The ``tool:`` row stays in signoff/pending with
that figure. ``make drc-windows`` ran the same deck in 16 windows of release
2.2's checked GDS from run 27's record run, which is the same layout as
this run's (section 1):

.. code-block:: text

   16 windows of build/signoff/ttm_chip_eco3/drc/checked.gds, margin 60 um, deck sg13g2_maximal.drc
   0 markers in window cores, 44276 in margins dropped, 0 windows failed
   PASS: no marker
