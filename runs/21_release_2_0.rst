.. ============================================================================
.. 21_release_2_0.rst : release 2.0 from a fresh clone
.. ============================================================================

===================
Run 21: Release 2.0
===================

Commit 2142080 was cloned into an empty folder, with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--release`` ran there in 3,381 s. It
synthesized and laid out release 2.0 to the sealed, filled GDS, wrote the
hand-off views, ran the sign-off command's release run on
signoff/ttm_chip.toml beside every own check, and then the IR table, its
fault, the pad currents and the timing excerpts. The target ended with exit
status 0.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=60.164 period_ns=8.333 setup_slack_ns=0.049525 hold_slack_ns=0.07774 ...
   SIGNOFF PASS ttm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run passed 30 checks, the record check among them, which found
the 15 figures of run 20 in runs/signoff.csv again. The layout is run 20's:
the final DEF and netlist, the clock-tree report, the IR table and the pad
currents are the same files, and the timing excerpts that the clone wrote
equal the committed ones. The summary lines are in
runs/reports/signoff_run21.txt, and run 20 gives the figures against
release 1.2.

The own checks all passed: the fill check and its ten planted faults, the
chain lengths and hops, the clock-tree report and its skew fault, the reset,
MBIST and scan-shift simulations with their faults, the 68 capture patterns
at zero delay and 36 with SDF at slow and fast with their two faults, the
BIST select bypass, and the IR table with the stronger strap fault, caught at
1.700%.

As every release run of over 10,000 cells, this one left the kit's extra DRC
rules out. A run of their own on the same layout had not finished after four
hours (run 22).
