.. ============================================================================
.. 33_release_2_3.rst : release 2.3 from a fresh clone
.. ============================================================================

======================================
Run 33: Release 2.3 from a Fresh Clone
======================================

Run 33 rebuilt releases 2.1 and 2.2 from a fresh clone of commit 150f1ed with
``make signoff SIGNOFF_ARGS=--release`` and ran every own check, the graded
pattern set of release 2.3 among them. The run took 6,514 s. Both sign-off runs passed, and every own check passed
but the injection check, so make ended with status 2.

.. code-block:: text

   SIGNOFF PASS ttm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttm_chip_eco3: 31 passed; not applicable: rebuilt, levels, faults

1 Pattern Set
-------------

Every chunk of the production set passed at zero delay and timed at both
corners against its own reference run, with every SDF timing check applied
(172,215 at each corner) and no bit masked. The results are given below.

=========================== ================================ ===========================
Run                         Chunk 0 (68 patterns)            Chunks 1 to 5 (60 each)
=========================== ================================ ===========================
reference, zero delay       pass, 0 bits masked, 0           pass, 0 bits masked, 0
                            collisions                       collisions
routed netlist, zero delay  642,464 bits, 0 miscompares      566,880 bits a chunk, 0
                                                             miscompares
slow and fast SDF           642,464 bits, 0 miscompares, 0   566,880 bits a chunk, 0
                            timing check violations          miscompares, 0 violations
=========================== ================================ ===========================

The planted faults were caught: the stuck D of acc[0] (19 miscompares, all
at chain 0 bit 340), SCAN_CFG on the other domain (134,096 miscompares), and
the 100 ns setup limit at work_bank0's B_DIN[0] (one violation at each
corner). The two timed runs of chunk 0 took 1,495 s side by side.

2 Fault Grade and Injection
---------------------------

The grade of the set passed its fault-free check on all six chunks (642,124
bits of chunk 0 and 566,580 of each top-up chunk), its shift-frame check on
18,886 strobes and its macro model check, and gave 90.96% test coverage in
262 s on 8 threads, above the listed 90.9% and below the target of 95%.

.. code-block:: text

   class  collapsed  uncollapsed
   DT        262881       384409
   DF         35299        44986
   DR           429          820
   DM          2412         4962
   UT         12868        16157
   ND         29902        47058
   test coverage  (DT+DF+DR+DM)/(all-UT):  90.96 % collapsed,  90.24 % uncollapsed

The injection check (seed 2512) drew 92 DT, 8 DF and 30 ND faults. Every DT
fault miscompared in the pattern that the grade names and every DF fault in
the first patterns, and the planted ND fault listed as DT was refused. Nine
ND faults miscompared: eight change the shift (RESET_B and SCE stuck at 0,
and buffers of the scan enable and reset trees) and one is A_BM[24] of
frame1_bank0 stuck at 0, a byte-mask pin that the grade's SRAM model does
not take. The check therefore fails, which signoff/pending lists. The grade
made with sg13g2_xnor2_1 inverted gave 18 faults that disagree with the
bench, so that planted error was caught. The draw held no DR fault and two
DM faults only in the planted run, so DR was not injected in this run.

3 Not Checked
-------------

The sign-off's extra-rule DRC job was retried on release 2.1 before this
run, with its rules in six parts. The main decks and five parts ended within
25 minutes, and the sixth had not ended after 3 h 06 min, when it was stopped
to free memory. The unfinished job's back-end part had written 2,264
markers (M1.b 805, M3.a 236, M3.b 254, Pad.fR 969) on the GDS on which this
run's ttm_chip sign-off passed its DRC. They were not traced.

4 Figures
---------

The layout is release 2.2's, and the sign-off figures equal run 29's: setup
slack +0.050 ns, hold slack +0.078 ns, 60.17 mW, DRC 0 and LVS clean. The
summary lines are in runs/reports/signoff_run33.txt and the grade and
injection excerpt in runs/reports/fault_grade_run33.txt.
