.. ============================================================================
.. 26_release_2_1.rst : release 2.1 from a fresh clone
.. ============================================================================

===================
Run 26: Release 2.1
===================

Release 2.1 is release 2.0 with the supply strap of pad_vss_n1 drawn 30 um
wide (run 25, review finding C15). Commit ba09739 was cloned into an empty
folder, with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--release`` ran there in 3,709 s. It synthesized and laid out
the chip to the sealed, filled GDS, wrote the hand-off views, ran the
sign-off command's release run on signoff/ttm_chip.toml beside every own
check, and then the IR table, its fault, the pad currents and the timing
excerpts. The target ended with exit status 0.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2986 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=60.164 period_ns=8.333 setup_slack_ns=0.049525 hold_slack_ns=0.07774 ...
   SIGNOFF PASS ttm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The synthesized and final netlists equal release 2.0's (run 21), and the
final DEF differs only in the strap, now 2035.7 to 2065.7 um, and its via
array of 26 cuts. The sign-off's figures are those of release 2.0. The VSS
drop of the workload reads 5.15 mV against 5.14 mV, and pad_vss_n1 carries
7.85 mA against 7.92 mA. The timing excerpts moved by 0.1 ps at most. The
summary lines are in runs/reports/signoff_run26.txt, with the IR table and
pad currents beside them. ``python3 flow/check_floorplan.py`` on the clone's
placed DEF passed with a starting utilization of 52.2% of the L-shaped core.

The own checks all passed: the fill check and its ten planted faults, the
chain lengths and hops, the clock-tree report and its skew fault, the reset,
MBIST and scan-shift simulations with their faults, the 68 capture patterns
at zero delay and 36 with SDF at slow and fast with their two faults, the
BIST select bypass, and the IR table with its strap fault, caught at
1.700%.

After the release run, ``make drc-windows`` ran the kit's extra-rule deck
on the checked GDS of that run in 16 windows:

.. code-block:: text

   16 windows of build/signoff/ttm_chip/drc/checked.gds, margin 60 um, deck sg13g2_maximal.drc
   0 markers in window cores, 44278 in margins dropped, 0 windows failed
   PASS: no marker

It took 1,541 s with eight windows at a time. On release 2.0's layout the
same script gave one marker, the Slt.c.TM1 marker of that strap (run 25).

As every release run of over 10,000 cells, the release run left the kit's
extra rules out, and the sign-off's own job for them was not run on this
layout, since it did not end within four hours on release 2.0 (runs 22 and
25). Pattern 12 was not timed on this layout. Its netlist is release 2.0's,
on which it failed (run 24).
