.. ============================================================================
.. 10_tdo_pad_and_eco.rst : 16 mA tdo pad, hold ECO in proportion
.. ============================================================================

==========================================
Run 10: TDO Pad and Hold ECO in Proportion
==========================================

Run 09 failed setup on the tdo output budget alone, by 0.558 ns at the slow
corner in every mode, and its hold ECO inserted 432 buffers for 11 ends.
This run changes the tdo pad and the launch beside it, holds the ECO to the
ends that need it, and gives the ECO the sign-off's RC corners. The layout
was rebuilt from synthesis, and the sign-off command's slack, electrical
and clocks checks were run on it (build/signoff/timing10, later
build/signoff/timing11 after the clock-tree change below).

1 tdo Output Budget
-------------------

The 45 ns output delay on the falling-edge launch leaves 4.75 ns from the
tck pad to valid data at the tdo pad. Run 09's 30 mA pad took 3.690 ns on
its disable arc into 2.35 pF. The 16 mA three-state pad is faster on every
arc at this load, and its slowest (data rising) takes 3.168 ns. Its own pad
capacitance is also lower (0.25 against 0.34 pF).

The launch was shortened as well. tdo moved to the site next to tck, so the
TDO registers sit at the tdo pad's input and the inverter at the tck pad's
output, about 100 um apart instead of 290 um. The tck pad's output drove the
TAP's tree root (sg13g2_inv_8) beside the TDO inverter, 36 fF in all, and
its falling edge slows with load. A buffer (sg13g2_buf_2) at the pad now
takes the tree, so the pad drives 19 fF. The launch cells were compared on
their clock-to-output delay into the pad's 25 fF input: sg13g2_inv_4 with
sg13g2_dfrbpq_2 was the fastest pair with a reset (0.46 ns against 0.57 ns
for sg13g2_inv_1 with sg13g2_dfrbpq_1, by the slow Liberty alone).

The path at the slow corner, point by point, from the sign-off's reports
(run 09: build/signoff/full3, run 10: build/signoff/timing10):

=================================== ============== ==============
Point (ns)                          Run 09         Run 10
=================================== ============== ==============
tck port, board driver              0.246          0.246
tck pad, falling (load)             0.840 (36 fF)  0.808 (19 fF)
TDO inverter and wire (load)        0.139 (43 fF)  0.091 (21 fF)
TDO register, clock to output       0.393          0.384
tdo pad into 2 pF                   3.690          3.168
Arrival after the falling edge      5.308          4.697
Slack against 4.750                 -0.558         +0.053
=================================== ============== ==============

2 Hold ECO
----------

The ECO's log of run 09 shows where the buffers went. The repair found 11
ends under the 0.05 ns margin and had passed it after 12 of 27 rounds (worst
slack +0.081 ns), then went on padding ends that already met the margin,
up to +0.100 ns at the fast corner and +0.189 ns at the slow one. That is
the router's default, which keeps slack in hand at every end near the
margin. The repair now takes -hold_missed_only (tools/flow.mk), which limits
it to the ends under the margin. A probe on this layout with the margin
raised to 0.10 ns, so that 32 ends were under it, compares the two:

================================ ============== ==============
Probe, margin 0.10 ns            Default        Missed only
================================ ============== ==============
Ends under the margin            32             32
Buffers inserted                 1,726          28
Cells resized                    130            5
Fast hold after (ns)             +0.112         +0.100
Slow hold after (ns)             +0.332         +0.207
================================ ============== ==============

The ECO also read one nominal extraction at both corners, while sign-off
takes 1.12 times the nominal capacitance at the slow corner and 0.88 times
at the fast one. Run 09's worst hold end read 0.034 ns better in the ECO
than in sign-off. The ECO now extracts both corners that way. Its hold
before repair then equals sign-off's exactly (+0.021 ns fast, +0.196 ns
slow, against sign-off's +0.021 and +0.195). When nothing is under the
margin, the ECO now leaves the routed wiring alone. Run 09's ECO had
rerouted 350 nets and added 180 antenna jumpers.

3 Clock Tree
------------

With the slow corner's higher capacitance, the clock-tree report measured
0.323 ns of clk_core skew, over the 0.300 ns target, with the tree built to
a bound of 0.25 ns. Bounding it to 0.15 ns gave 0.271 ns. The insertion
delay rose from about 3.2 to 3.7 ns, and the worst end after tdo (an SRAM's
read data into its register) went from +0.707 to +0.629 ns. Run 09 had
+0.700 ns there.

============================== ============ ============ ============
Figure                         Run 09       Run 10       Run 10, tree
                                                         at 0.15 ns
============================== ============ ============ ============
tdo output setup (ns)          -0.558       +0.053       +0.052
Worst other setup (ns)         +0.700       +0.707       +0.629
Hold, fast corner (ns)         +0.088       +0.021       +0.058
ECO cells added / resized      432 / 80     0 / 0        0 / 2
clk_core skew, slow (ns)       0.267        0.323        0.271
clk_core insertion, slow (ns)  2.91-3.17    3.04-3.36    3.60-3.87
============================== ============ ============ ============

Run 09's skew was read on the nominal extraction and the others on the
maximum-capacitance one. The second column is the layout whose ECO still
read the nominal extraction and found nothing under its margin. With the RC
corners the same ECO found 4 ends under it and added 3 buffers and resized
2 cells (+0.053 ns on its extraction). That layout was not timed by
sign-off, since the clock tree was rebuilt next.
