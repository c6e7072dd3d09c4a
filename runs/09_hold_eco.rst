.. ============================================================================
.. 09_hold_eco.rst : hold ECO on the routed chip and notch Activ fill
.. ============================================================================

================================
Run 09: Hold ECO and Notch Fill
================================

The layout of run 08 missed hold at one SRAM address pin at the fast
corner, and four Activ density windows over the notch. Both were mended
after routing, and the whole sign-off run was repeated on the result
(build/signoff/full3). It ended SIGNOFF FAIL with 27 checks passed, failed
on slack (tdo alone) and left drc and record open.

1 Hold ECO
----------

The ECO stage (make target ``eco``) extracts the routed base layout with
OpenROAD, since the layout tool's own extraction keeps no parasitics on this design,
and repairs hold on that extraction at both corners with a margin of
0.05 ns. The extraction is nominal, and sign-off's minimum RC at the fast
corner read 0.034 ns lower at the worst end, which the margin covers. Only
the new and resized cells are placed, every net that they touch is routed
again, antennas are repaired, and the fill cells go back. The result is the
eco variant of the flow, whose final report and GDS are written as for the
base.

================================ ============ ============
ECO figure                       Before       After
================================ ============ ============
Fast hold on the extraction (ns) -0.005       +0.100
Slow hold on the extraction (ns) +0.016       +0.189
Slow setup on the extraction     -0.545 (tdo) -0.545 (tdo)
Cells added / resized                         432 / 80
Router violations, wiring faults              0 / 0
Antenna violations                            0
================================ ============ ============

The repair ended with far more buffers than the 11 ends below the margin
need, but the area grew by 0.2% only and setup is unchanged, so the result
was kept.

2 Notch Fill
------------

Run 08's four Activ windows under 25% all held most of the notch, which had
no fill. Activ and GatPoly are not kept out of the notch, so they now fill
it at a pitch of 6 um (about 44% Activ there), while metal below Metal5
stays out. The fill check now holds only Metal1 to Metal4 out of the notch.
Activ fill grew from 0.763 to 0.995 mm2 and every Activ window rule passes.

3 Results
---------

The figures below come from the sign-off run, in every mode and corner.

======================== ======================= =======================
Figure                   Run 08                  Run 09
======================== ======================= =======================
Setup slack              -0.558 ns (tdo); +0.700 -0.558 ns (tdo); +0.700
                         ns elsewhere            ns elsewhere
Hold slack               -0.039 ns (fast)        +0.088 ns (fast), +0.234
                                                 ns (slow)
IR drop                  0.72%                   0.72% (8.6 mV)
Power, workload          78.9 mW                 79.0 mW
DRC markers              13                      9
Placed cells             67,959                  68,391
Checks passed            26                      27
======================== ======================= =======================

The drc check fails on these markers alone::

    fail rule/M1Fil.h: 1 of 'M1Fil.h: Min. Metal1 and Metal1:filler coverage
      ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (2000.00, 800.00)
    fail rule/M2Fil.h: 4 of ... at (1600.00, 800.00), (2000.00, 800.00),
      (2000.00, 400.00) and 1 more
    fail rule/M3Fil.h: 2 of ... at (1600.00, 800.00), (2000.00, 800.00)
    fail rule/M4Fil.h: 2 of ... at (1600.00, 800.00), (2000.00, 800.00)

The notch of 720 x 750 um fills most of every such window, so while it
stays free of Metal1 to Metal4 these windows cannot reach 25%. The tdo
output budget stays open for the reason given in run 08. Both are listed in
signoff/pending.

After the run the views were written again from the ECO layout, and the
clock-tree report, the reset, MBIST and scan simulations of the routed
netlist ran on it (section 4).

4 Own Checks on the Final Layout
--------------------------------

The clock-tree report (make clock-report) read the final DEF with the views'
SPEF in every mode at the slow and fast corners. Skew is taken over the
late arrivals at every register and macro clock pin of a clock, and the
limit is 300 ps or 2% of the period, whichever is larger (specification,
section 2.1). The functional mode is below, and the other modes give the
same arrivals. A planted limit of 10 ps made it fail (make
clock-report-fault).

======== ====== ===== ================ ======== ======== ==========
Clock    Corner Sinks Arrival (ns)     Skew     Limit    Worst tree
                      min to max       (ns)     (ns)     slew (ns)
======== ====== ===== ================ ======== ======== ==========
clk_core slow   9,165 2.905 to 3.172   0.267    0.300    0.355
clk_core fast   9,165 1.367 to 1.592   0.225    0.300    0.177
clk_adc  slow   315   1.765 to 1.829   0.065    1.000    0.213
clk_adc  fast   315   0.782 to 0.833   0.051    1.000    0.113
tck      slow   68    1.175 to 1.217   0.042    2.000    0.138
tck      fast   68    0.505 to 0.538   0.033    2.000    0.068
======== ====== ===== ================ ======== ======== ==========

The constraints set no slew limit on clock paths, so the tree slew is a
figure only. Sign-off's own clock figures for the same layout are a skew of
0.594 ns across all clocks and 64 ps of clock-pin slew at the typical
corner.

The netlist simulations (make sim-final, on the ECO's routed netlist)
passed: reset from X and from two random start states left no control
output unknown, MBIST took 5,144 cycles and reported both injected stuck
bits with their macro and address, and all eight chains shifted at their
lengths of 1,180 and 1,181. Each planted fault was caught.
