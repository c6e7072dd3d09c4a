.. ============================================================================
.. 08_tdo_clock_and_fill.rst : TDO clock, pin-timed repair and filled GDS
.. ============================================================================

======================================
Run 08: TDO Clock and the Filled GDS
======================================

The layout was built again from the clock tree on, with the port budgets
counted from the clock pads in the flow's constraints as well, and the GDS
was filled (run 07) before a whole sign-off run (build/signoff/full2). The
run ended SIGNOFF FAIL with 26 checks passed. Placement failed only on its
stale pending row, and drc, slack and record stayed open.

1 TDO Clock and Region
----------------------

In run 06 the TDO stage was clocked through its inverter and a buffer that
the rule for small clocks had added, and its six cells stood in a 40 um
region that OpenROAD's placement check rejected, although every cell lay
inside it. The check still failed after the region was aligned to the rows
and after it was made five times larger, so the region is now removed once
the tree is built. The inverter moves to the tck pad, whose input stage is
slow to fall and slower with load, and drives the wire to the TDO registers
itself. Both registers take sg13g2_dfrbpq_2.

The worst tdo path of this run is below (slow corner, func).

========================================= ========== ==========
Point                                     Delay (ns) Time (ns)
========================================= ========== ==========
tck falling edge                                     50.000
tck port, board driver into the pad       0.246      50.246
pad_tck/u_cell/p2c, falling               0.840      51.086
u_tdo/u_clock_inv/Y                       0.133      51.219
u_tdo/u_enable/Q                          0.393      51.619
pad_tdo/u_cell/pad, disable, 2.35 pF      3.690      55.308
Required (100 - 45 - 0.25)                           54.750
Slack                                                -0.558
========================================= ========== ==========

The two pad cells alone take 4.776 ns of the 4.75 ns window on this arc,
and 4.58 ns on the data arc, before any clock cell or register. The plan's
estimate of 3.1 ns for the output pad left out the 5% derate and the input
slew. The tdo budget therefore cannot close with these pads and the 2 pF
board load at the slow corner, whatever is placed between them.

============================== ============ ============ ============
tdo at the slow corner         Run 06       Run 08       Change
============================== ============ ============ ============
Clock from the tck edge (ns)   1.421        1.226        -0.195
Register and wire (ns)         0.417        0.393        -0.024
Output pad (ns)                3.673        3.690        +0.017
Slack (ns)                     -0.761       -0.558       +0.203
============================== ============ ============ ============

2 Hold at the Inputs
--------------------

With the flow's constraints counting from the clock pads, hold repair after
the tree saw the inputs' real windows. Every input now meets hold in every
mode, where run 06 had missed by up to 1.285 ns in shift. One path inside
the core missed at the fast corner, by 0.039 ns in every mode::

    fail hold/func/fast_1p32V_m40C: -0.03931 ns (at least 0),
    u_core/u_acquisition/u_bank_router/work_wr_addr[7]$_DFF_PN0_/Q to
    u_core/work_bank0/u_macro/B_ADDR[7]; 1 of 20251 endpoints miss

The flow had repaired hold to +0.100 ns on the global route's estimate.
OpenROAD's extraction of the same layout reads -0.005 ns at that end, and
sign-off's minimum RC a further 0.034 ns lower. Run 09 repairs it by ECO.

3 Results
---------

The figures below come from the sign-off run. Timing is on its own
extraction, in every mode.

======================== ======================= =======================
Figure                   Run 06                  Run 08
======================== ======================= =======================
Setup slack              +0.539 ns (mean-arrival -0.558 ns (tdo); +0.700
                         budgets)                ns elsewhere
Hold slack               +0.015 ns (mean-arrival -0.039 ns, one end
                         budgets)
IR drop                  0.72%                   0.72% (8.6 mV)
Power, workload          78.8 mW                 78.9 mW
DRC markers              116 (no fill)           13, all 800 um windows
                                                 over the notch
Placed cells             68,130                  67,959
Checks passed            24                      26
======================== ======================= =======================

The 13 DRC markers are window densities under 25% (Activ 4, Metal1 1,
Metal2 4, Metal3 2, Metal4 2). Each window holds most of the notch, which
stays free of Metal1 to Metal4 for the next revision's ADC, so the metal
windows cannot reach 25% while it is empty. The reset, MBIST and scan simulations
of the routed netlist passed again (make sim-final), with MBIST at 5,144
cycles and every planted fault caught.
