.. ============================================================================
.. 32_topup_and_review.rst : top-up patterns and the reviewed stuck-at grade
.. ============================================================================

=======================================================
Run 32: Top-Up Patterns and the Reviewed Stuck-At Grade
=======================================================

Run 32 added deterministic patterns behind the 68 of run 31, and changed the
grade after the review of the fault model (design review, findings C28 to
C38) and after the first injection check. Every figure is the collapsed test
coverage of release 2.2's routed netlist, and every grade passed its
fault-free check bit for bit against the netlist simulator's reference runs
of all chunks.

1 First Top-Up
--------------

The first generator targeted one fault a pattern with random fill. On the
model of run 31 it made 1,080 patterns, kept 1,017 after reverse-order
compaction in 18 chunks, and reached 95.23% in 1,667 s on 8 threads (seed
2301). A rebuild on 4 threads wrote the same file. Every chunk passed in the
netlist simulator at zero delay, with no collision and no masked bit.

The injection check of that grade (130 faults, seed 2512) agreed on 78 DT
faults but not on one DF and five ND faults, as below.

.. code-block:: text

   FAIL  DF  .../g_channel[1].u_channel/accumulator[113]$_DFF_PN0_/SCE stuck-at-0
   FAIL  ND  u_core/code_bank1/g_macro.u_macro/A_BIST_DIN[5] stuck-at-1  ... MBIST step failed
   FAIL  ND  u_core/u_tap/ir_shift[2]$_DFFE_PN0P_/CLK stuck-at-1  ... SCAN_CFG read-back failed
   FAIL  ND  load_slew12938/A stuck-at-0  expected no miscompare; miscompares by pattern 198:21, ...

2 Grade After Review
--------------------

The grade now follows the TAP of every faulty machine through the bench's
TAP steps (class DR at a SCAN_CFG read-back), credits the BIST-port pins of
the macros to March C- (class DM), follows a fault into the SRAM arrays
through its chunk, and credits the shift only by an edge-by-edge simulation
of the unloads of patterns 0 and 1. A fault that changes the shift in any
other way loses its capture credit. Proofs are accepted only on a model that
observes every macro input, TAP flop, clock gate and output pad. The same
1,017-pattern set then graded as below (420 s on 5 threads).

=================== ======== ======= ======= ===== ===== ======= =======
Grade               Test cov DT      DF      DR    DM    UT      ND
=================== ======== ======= ======= ===== ===== ======= =======
model of run 31     95.23%   227,038 85,643  n/a   n/a   15,459  15,651
after review        92.35%   265,187 35,299  429   2,412 15,340  25,124
=================== ======== ======= ======= ===== ===== ======= =======

12,222 of the undetected faults change the shift, which the grade does not
follow. Its injection check agreed on 94 DT and 6 DF faults and refused the
planted ND fault listed as DT, but 16 of 30 ND faults miscompared on the
bench, all of that cause (11 RESET_B stuck at 0, one SCE, four buffers of
the scan enable and reset trees). The grade therefore reads low. The grade
made with sg13g2_xnor2_1 inverted failed its fault-free check on 19 chunks,
and 7 of 12 of its detected faults disagreed with the bench.

3 Compacted Top-Up
------------------

1,017 patterns take about 40,000 s of timed simulation at the two corners,
which does not fit in a release run. The generator was changed to dynamic
compaction (secondary targets solved under the bits of the primary, MiniSat
2.2, count limits), and the proofs to the wider model. It stops at 300
patterns, since the secondaries stall near 230 patterns. Runs on 4 and 3
threads wrote the same set in 998 s and 1,140 s.

=================== ======== ====== ======= ======= ===== ===== ======= =======
Set                 Patterns Chunks DT      DF      DR    DM    UT      ND
=================== ======== ====== ======= ======= ===== ===== ======= =======
68 patterns alone   68       1      213,791 35,299  429   2,412 12,868  78,992
1,017 single-target 1,085    19     265,187 35,299  429   2,412 15,340  25,124
300 compacted       368      6      262,881 35,299  429   2,412 12,868  29,902
=================== ======== ====== ======= ======= ===== ===== ======= =======

The 68 patterns alone grade at 76.13% on the reviewed model, with the proofs
of the compacted set (501 s on 3 threads). The compacted set detects 99.1%
of the DT faults of the single-target set with 70% fewer patterns, and
grades at 90.96% against 92.35%. Most of the gap is proofs: the wider model
proved 2 faults untestable where the narrow one had proved 2,472 that the
grade still accepted. The committed set is the compacted one.

4 Result and Miss
-----------------

The target of 95% test coverage is missed. Three attempts were made: random
fill with one target a pattern (95.23% on the first model, 92.35% after the
review), the reviewed grade itself, and dynamic compaction (90.96% at 300
patterns). Even with every fault that a capture could still detect, the
reviewed grade would stop near 95.3%, because the 12,222 shift-changing
faults count as undetected. The miss stands in signoff/pending at 90.96%,
and ``make fault-grade`` fails below 90.9%. The change that would reach the
target lies in the grade, not in the design: a simulation of the faulty
shift edge by edge, with one faulty machine a bit, would credit the faults
that the injection check shows to be detected.

5 Not Checked
-------------

The generator's own estimate reads higher than the grade (92.85% where the
grade gives 90.96%), so its stopping point is not exact. The 9 clk_adc
patterns target 26 of the 1,663 faults seen only by clk_adc flops. The MBIST
engine is not simulated, so two ND faults that failed the MBIST step stay
ND. The hand-made case has no macro or TAP, so DR and the macro following
are tested on the chip alone.
