.. ============================================================================
.. 11_notch_fill_signoff.rst : notch fill cell and the first passing sign-off
.. ============================================================================

========================================
Run 11: Notch Fill and Sign-off Passing
========================================

Run 09 left nine window-density markers over the notch, on Metal1 to
Metal4, which no fill outside the notch could lift. This run fills the notch
with floating metal of its own, in a cell of its own, and is the first whole
sign-off run to pass (build/signoff/full4, SIGNOFF PASS with 29 checks,
written to runs/signoff.csv with --record). The layout is that of run 10
with the clock tree bound to 0.15 ns of skew.

1 Cause
-------

The kit's density rule wants 25% to 75% of each metal from Metal1 to Metal5
in every 800 um window, stepped by 400 um, with no waiver. Window (1600,
400) to (2400, 1200) holds only 0.129 mm2 outside the 720 x 750 um notch,
and 25% of the window is 0.16 mm2, so an empty notch fails there whatever
the rest of the die carries. The notch is 12% of the core box, so wherever
it sits some window holds at least 560 x 575 um of it.

2 Fix
-----

The notch keeps no design object on Metal1 to Metal4 and carries floating
fill, a stated departure from the requirement that it be kept empty on
those layers (specification, section 7.2). All fill inside the notch lies
in the cell ttm_notch_fill, placed once in the top cell. Metal1 to Metal4
take 4 um squares on a 7.2 um grid (about 30%), since the die's own 75% to
82% fill would pass the 75% maximum in the notch windows. The fill check
holds the notch to that cell: no cell, no shape on a net, no fill touching a
wire. Its self-test plants a wire, a cell instance and a fill shape touching
a wire in the notch, among ten faults, and each fails its own check.

The table gives the nine windows that failed in run 09, from the kit's
density deck on the run 09 layout with the new fill (percent).

====================== ================= ============================= =============================
Window (um)            Layer             Run 09                        Run 11 fill
====================== ================= ============================= =============================
(1600,400)-(2400,1200) M1 / M2 / M3 / M4 11.81 / 13.49 / 11.53 / 11.45 36.37 / 37.74 / 36.09 / 35.71
(1200,400)-(2000,1200) M2 / M3 / M4      23.84 / 20.57 / 23.16         36.00 / 32.85 / 35.32
(1600,0)-(2400,800)    M2                20.28                         35.34
(1920,400)-(2720,1200) M2                21.75                         36.58
====================== ================= ============================= =============================

Every window over the notch then lies between 32.9% and 57.0% on Metal1 to
Metal5, and between 31.9% and 51.4% on Activ.

3 Result
--------

The sign-off run passed every check. Its figures against run 09 are below.

============================== ========================= =========================
Figure                         Run 09                    Run 11
============================== ========================= =========================
Verdict                        SIGNOFF FAIL, 27 passed   SIGNOFF PASS, 29 passed
Setup, slow corner (ns)        -0.558 (tdo), +0.700      +0.052 (tdo), +0.629
                               elsewhere                 elsewhere
Hold (ns)                      +0.088                    +0.058
DRC markers                    9 (density)               0
IR drop, workload              0.72%                     0.76% (9.06 mV)
Power, workload                79.0 mW                   83.3 mW
Placed cells                   68,391                    68,518
Coverage, lines / branches     98.7% / 97.0%             98.7% / 97.0%
Mutants, all / control         96.7% / 80%               96.7% / 80%
============================== ========================= =========================

Power rose by 4.3 mW, of which the clock tree built to the tighter skew
bound takes most (clock power 17.6 mW). The own checks on the same layout
passed except one: the fill check and its self-test, the clock-tree report
(clk_core skew 0.271 ns slow, 0.151 ns fast) and its planted fault, the
reset, MBIST and scan simulations of the routed netlist, and the capture
patterns at zero delay and at the fast corner. The capture patterns with
slow-corner delays miscompared at 157 bits, all at code_bank1's read-data
registers, in 8 of 36 patterns. That run is described with its cause in the
netlist simulations' notes (tests/netlist/README.rst).

4 Not Checked
-------------

The kit's extra DRC rules were not run, since the sign-off command leaves
them out at this size. LVS does not see the fill's datatype, so that the
notch fill floats rests on the fill check (no fill shape touches a drawn
shape on its layer) and the deck's spacing rules.
