.. ============================================================================
.. 35_release_2_4.rst : release 2.4 from a fresh clone
.. ============================================================================

======================================
Run 35: Release 2.4 from a Fresh Clone
======================================

Run 35 rebuilt releases 2.1, 2.2 and 2.4 from a fresh clone of commit
e06e121 with ``make signoff SIGNOFF_ARGS=--release`` and ran every own check
of release 2.4. The run took 9,813 s, longer than run 33's 6,514 s, because
the retried extra-rule DRC job ran beside it on one core. Both sign-off runs
passed, and every own check passed but the injection check of the grade, so
make ended with status 2.

.. code-block:: text

   SIGNOFF PASS ttm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttm_chip_eco4: 31 passed; not applicable: rebuilt, levels, faults

1 Layout and Function
---------------------

The DEF and netlist are byte for byte those of run 34: 5 cells
added, none moved, 14 nets rerouted, and the figures of the record run
(setup +0.050 ns at tdo and +0.602 ns elsewhere, hold +0.078 ns, 60.17 mW,
IR drop 0.43%, DRC 0, LVS clean). The locked chip testbench passed on the
patched RTL and on both netlists, with frame cycles 21,880 and MBIST cycles
5,172, coverage 98.7% of lines and 97.0% of branches, and mutants 90.0% and
85.0%. The mutants' four survivors are release 2.2's, each killed by a unit
testbench.

The own checks of the routed netlist passed: the fill check and its ten
planted faults, the chains (1,180 to 1,181 flops, longest hop 188.2 um),
the clock trees (clk_core skew 0.277 ns slow and 0.167 ns fast) with their
planted skew limit, the reset, MBIST (5,144 cycles, both planted SRAM faults
reported with macro and address) and scan-shift simulations, the
``check-eco-netlist`` check, the BIST select and memory enable assertions
with their faults, and the enable timing. The IR table of the three modes
is below, and its strap fault was caught.

====== ========= ======= ================ ================
Mode   Power     Grid    VDD drop         VSS drop
       (mW)      (mW)
====== ========= ======= ================ ================
func   60.17     60.02   4.67 mV (0.389%) 5.15 mV (0.429%)
shift  51.64     40.34   3.06 mV (0.255%) 3.21 mV (0.267%)
mbist  63.23     63.20   4.97 mV (0.414%) 5.49 mV (0.458%)
====== ========= ======= ================ ================

2 Pattern Set
-------------

Every chunk of release 2.3's production set passed against the placed
netlist with both ECOs written in, at zero delay and timed at slow and fast
(642,464 bits in chunk 0 and 566,880 in each top-up chunk, 0 miscompares, 0
bits masked, 0 timing check violations, every SDF check applied). The
planted faults were caught: the stuck D of acc[0] (19 miscompares), SCAN_CFG
on the other domain (134,095 miscompares, one fewer than on release 2.2) and
the 100 ns setup limit at work_bank0's B_DIN[0] (one violation at each
corner).

The grade passed its fault-free, shift-frame and macro model checks and gave
90.96% test coverage of 343,806 collapsed faults, 15 more than release
2.2's, above the listed 90.9% and below the target of 95%. The injection
check drew 94 DT, 6 DF and 30 ND faults. Every DT and DF fault agreed, and
the planted undetected fault listed as detected was refused. Thirteen ND
faults miscompared. Eleven change the shift (SCE or RESET_B stuck at 0 and
two scan enable and two reset tree buffers), one is A_BM[11] of frame1_bank0
stuck at 0, a byte-mask pin that the grade's SRAM model does not take, and
one is A_CLK of work_bank2 stuck at 0, which miscompared 18 bits in patterns
317 and 342 and was not traced. The check therefore fails, as signoff/pending
lists. The grade made with sg13g2_xnor2_1 inverted gave 24 faults that
disagree with the bench, so that planted error was caught. The draw held no
DR fault.

3 Extra DRC Rules and What Was Not Checked
------------------------------------------

``make drc-windows`` ran the kit's extra-rule deck on 16 overlapping windows
of release 2.4's checked GDS after the run, eight at a time, and found no
marker in any window core (44,286 markers in the margins are dropped, as
each lies in the core of another window). The sign-off's own extra-rule
configuration was retried beside the run on release 2.1's GDS. Its density,
wells, front-end and back-end parts ended within 50 minutes, and its extra
deck (flat, one thread) had not ended after 2 h 50 min, when it was stopped
before the landing. The unfinished job's back-end part wrote the same 2,264
markers as in run 33 (M1.b 805, M3.a 236, M3.b 254, Pad.fR 969) and its
wells part 10 NW.b1 markers, on a GDS whose normal sign-off DRC passes.
They were not traced.

The timed pattern runs time each pattern's capture edge at 80 ns after its
last shift, so no launch and capture at the mission period is simulated.
The summary lines are in runs/reports/signoff_run35.txt, the grade and
injection excerpt in runs/reports/fault_grade_run35.txt and the timing
excerpts of each mode in runs/reports/timing_*.txt.
