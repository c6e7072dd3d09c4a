.. ============================================================================
.. 02_floorplan_52.rst : core box at 52%, corridors and placed timing
.. ============================================================================

====================================
Run 02: Floorplan at 52%
====================================

The first placement with scan flops, in the 2.00 x 1.80 mm core box,
measured 1.088 mm2 of cells, which filled 64.7% of the L-shaped core. The
core box was therefore made 2.00 x 2.24 mm with a 0.72 x 0.75 mm notch, and
the die 2.72 x 2.96 mm. The macro rows keep their channels and come to the
lower edges A 2103, B 1566, C 1355 and D 913 um. Every edge of the pad ring
now spreads its pads evenly in the order of the plan.

At two tracking channels the placed design fills 52.1% of the L-shaped core
(1.091 mm2 of cells and 0.962 mm2 of macros in 3.940 mm2). The first run in
the new box met clk_core by 0.57 ns, but missed the pps_out budget by
0.51 ns and overflowed the trial global route by 2,450 tracks.

1 Timing
--------

The late paths were all of one kind: a small driver left on a long wire,
for instance an inv_1 driving 0.26 pF into the pps_out pad, or a buf_1
with 1.7 ns of slew on the way to the bank router. Placement repairs only
what breaks a slew or load limit. Setup repair and a second legalization now
follow detailed placement. In the flow's constraints it took the placed
design from -1.450 ns (926 ends, TNS -300.6 ns) to +0.659 ns, with 1,301
buffers in and 2,302 out, in 7 s.

2 Routing
---------

All overflow lay in the two corridors beside row B, where the wires between
the channels cross the macro rows. The B-level part of a corridor is
157 um long and only as wide as the corridor. Its cells, its rails and the
via stacks of the rails under the TopMetal1 straps took part of its upright
tracks, and the west corridor carried most of the traffic. Three changes
cleared it: the corridors beside row B are hard placement blockages whose
rows are removed, row B starts 110 um from the west edge (corridors 110 um
west and 67.7 um east), and global routing leaves half of Metal2 free
instead of 65%. Each of the three was needed, as the table shows.

=========================================== ========= ============ ===========
Run                                         Overflow  clk_core WNS WNS (func)
=========================================== ========= ============ ===========
First run in the new box                    2,450     +0.565       -0.510
Setup repair after placement                1,478     +0.727       +0.669
Corridors blocked, cells only               2,000     +0.301       +0.301
Corridors blocked, rows removed             1,154     +0.252       +0.252
Rows removed, Metal2 at 0.5, row B at 100   244       +0.252       +0.252
Rows removed, Metal2 at 0.5, row B at 122   121       +0.623       +0.623
No blockage, Metal2 at 0.5, row B at 110    1,183     +0.724       +0.668
Rows removed, Metal2 at 0.65, row B at 110  539       +0.706       +0.659
All three (this run)                        5         +0.706       +0.659
=========================================== ========= ============ ===========

Slacks are in ns, at the slow corner with ideal clocks, 5% OCV and 250 ps of
setup uncertainty, from the functional constraints. The worst end of the
last run is the tdo output, whose pad alone takes 3.1 ns. Over placement
seeds 2 to 5 the same settings gave 1, 4, 4 and 0 tracks of overflow and a
worst slack between +0.548 and +0.662 ns.

3 Open Points
-------------

Hold at placement is -0.706 ns (TNS -140 ns), all of it at the data inputs
of the work banks, whose hold time at the slow corner is near 1 ns. It is
left to hold repair after the clock tree. Regions that keep the SRAM
wrappers' MBIST compare registers beside their macros moved the crossing
traffic elsewhere and raised the overflow to 2,792. About half of the 300
nets that cross the rows are the MBIST fail bits of the frame and code
banks, which the fail-data multiplexer gathers beside the TAP's capture
register in channel 1.
