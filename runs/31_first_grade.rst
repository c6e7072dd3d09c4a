.. ============================================================================
.. 31_first_grade.rst : stuck-at grade of the 68 capture patterns
.. ============================================================================

===================================================
Run 31: Stuck-At Grade of the 68 Capture Patterns
===================================================

Run 31 is the first stuck-at fault grade of the production capture patterns,
made before any pattern was added. The fault simulator (``faultsim.py grade``
in tests/faults) read release 2.2's routed netlist (build/eco3/final), the
chain report of release 2.1's stitch, which the ECO kept, and the 68 patterns
of tests/cases/scan_patterns/patterns.txt. It ran on 8 threads in 15 s. Its
fault-free machine unloaded the same 642,124 known bits as the reference run
of the netlist simulator, bit for bit.

.. code-block:: text

   faults: 498392 uncollapsed, 343791 collapsed
   test coverage  (DT+DF)/(all-UT):  79.34 % collapsed,  78.18 % uncollapsed
   fault coverage (DT+DF)/all:       76.35 % collapsed,  75.58 % uncollapsed

1 Result
--------

The classes of the collapsed and the uncollapsed faults are given below.

===== ========== ============
Class Collapsed  Uncollapsed
===== ========== ============
DT    176,830    268,994
DF    85,643     107,676
UT    12,977     16,569
ND    68,341     105,153
===== ========== ============

The units with the lowest test coverage are listed below. Every other unit
of u_core lies between 63% and 99%.

==================== ======= ====== ===== ====== =========
Unit                 DT      DF     UT    ND     Test cov.
==================== ======= ====== ===== ====== =========
u_core/u_tap         13      0      342   3,066  0.42%
u_core/work_bank0..3 3,084   2,239  982   3,906  57.7%
u_core/u_host        6,160   6,902  970   9,819  57.09%
u_core/u_timestamp   3,967   10,236 1,455 7,253  66.20%
u_core/u_tracking    43,077  22,260 3,047 20,200 76.38%
u_core/u_capture     20,160  9,222  1,293 5,546  84.12%
u_core/u_acquisition 89,272  20,015 2,879 12,476 89.75%
==================== ======= ====== ===== ====== =========

The undetected faults by cause are given below.

====== =================================================================
Faults Cause
====== =================================================================
57,068 excited, but no difference reached a scan flop in any pattern
5,849  never excited
4,183  observed only at SRAM functional input pins
1,022  observed only through the TAP
95     observed only at a synchronizer first stage
76     on clocks of SRAMs, non-scan flops or the TAP alone
48     observed only at output pads, which the bench does not strobe
====== =================================================================

2 Diagnosis
-----------

Random loads leave the host's register decoding, the timestamp FIFO's
comparators and the tracking channels' loop state mostly unexcited or
unobserved, since those need many load bits at set values. These are the
faults that a deterministic top-up targets (run 32). The TAP, the SRAM
functional inputs, the synchronizer first stages and the output pads are
seen by no single capture, so their faults cap the coverage of any set.

3 Not Checked
-------------

The classes of this grade rest on the model as first written, before the
review of the fault model. Findings C28 to C38 of the design review changed
the untestable and flush rules and followed TAP and SRAM effects, so the
figures above are not those of the release grade, which run 32 gives for the
same 68 patterns. No pattern was run on the netlist with a fault injected in
this run.
