.. ============================================================================
.. 03_scan_chains.rst : scan chains stitched by placement
.. ============================================================================

====================================
Run 03: Scan Chains
====================================

The scan flops are stitched into eight chains right after global placement,
by an odb hook that reads the flops' places and clocks, has the order
computed by a short Python program and rewires the scan inputs. The order
is a tour through all flops: a spanning tree of short links walked so that
no step spans more than three links, then shortened by 2-opt and by moving
runs of one to three flops. A change of clock is priced like 2 mm of wire
and a hop over 200 um far higher. The tour is opened where it enters the
clk_adc flops and cut into eight pieces of equal length, and each piece
gets the ADC pad and scan tail that suit its ends. Legalization and setup
repair follow, so the chains are checked on the placed DEF.

1 Lockup Latches
----------------

The first stitch put a clk_core flop at the head of most chains. The
functional constraints time the ADC pads on clk_adc with a 20 ns input
delay, so the path from the pad to that flop's scan input became a
clk_adc to clk_core crossing under the 8.333 ns bound and missed it by
14.2 ns. A chain whose first flop runs on clk_core now starts with a lockup
latch on the main clk_adc branch, which takes the scan input on clk_adc and
hands it on in the same shift cycle. The chain that starts on clk_adc flops
has its one latch where it enters clk_core.

Without a region, the thirteen clk_adc flops of the transmitter and the
reset synchronizers lay 450 um from the rest of that domain, so the chains
needed 12 to 16 latches. A region now holds the clk_adc units above the
notch, up to the top of row D. Reaching into channel 2, it had pushed the
read registers of frame1_bank1 into the 18 um pocket under twiddle_bank1,
where a DOUT wire of 0.164 pF left 0.08 ns. The pockets that the twiddle
banks leave in rows A and B are now blocked. With the capture unit in the
region too, the overflow rose to 2,700 and 3,650 tracks on two seeds.

The 29 flops that synthesis built as sg13g2_dfrbpq_2 had no scan twin and
stayed off the chains. They are now swapped for sg13g2_sdfrbpq_2.

2 Synthesis Margin
------------------

Synthesis estimated clk_core 1.44 ns short at 8.333 ns and built the
design with the clock relaxed. clk_core is now synthesized with 1.283 ns of
setup uncertainty, as for a 7.3 ns period, so that the clock tree and
routing find slack left after placement. That took 745 more cells (0.2% of area)
and the estimate now meets the clock. Over placement seeds 1 to 4 the
overflow came to 32, 0, 8 and 1 tracks, and clk_core to +0.838, +0.664,
+0.597 and +0.783 ns, against 141, 6, 8 and 5 tracks without the margin.

3 Timing Repair
---------------

A lockup latch first stood on the flop before it. Where that flop lay in
the clk_adc region, legalization moved the latch out of the region, up to
1.2 mm away, so each latch now starts on the flop it feeds and joins that
flop's region. The placement that followed missed recovery by 0.325 ns at
the far end of the reset tree, which placement had buffered as a chain of
40 buffers. The first round of setup repair left it at -0.44 ns in the
flow's constraints, and a second round met it, so the flow now runs two.

4 Results
---------

The table compares the runs on seed 1, at the slow corner with ideal
clocks under the functional constraints. Slacks are in ns.

=================================== ======== ======== ====== ====== ======= ========
Run                                 Overflow clk_core WNS    Hold   Lockups Longest
                                                                            hop (um)
=================================== ======== ======== ====== ====== ======= ========
Before stitching (run 02)           5        +0.706   +0.659 -0.706 none    none
First stitch, clk_core heads        3,442    +0.743   -14.22 -0.661 7       224
Head latches, no clk_adc region     0        +0.720   +0.666 -0.633 12      246
Region into channel 2               33       +0.051   +0.051 -0.674 10      1,220
Region below channel 2              130      +0.712   +0.575 -0.629 9       225
Hop price from 200 um               141      +0.711   +0.660 -0.636 8       186
Synthesis margin                    32       +0.838   +0.646 -0.638 8       197
Latches on the flop they feed       40       +0.834   -0.325 -0.641 8       196
Two rounds of repair (this run)     39       +0.820   +0.645 -0.641 8       196
=================================== ======== ======== ====== ====== ======= ========

Over seeds 2 to 4 the same flow gave 2, 4 and 3 tracks of overflow, a worst
slack of +0.657, +0.575 and +0.670 ns, and longest hops of 174, 205 and
185 um, with 8 lockup latches and every check passing. The worst end of the
last run is the tdo output (+0.645 ns). TNS is 0 and hold TNS is -115 ns,
all at the work banks' data inputs. The placed design fills 52.0% of the
L-shaped core. The chains of the last run are listed below; the hop and
wire figures are Manhattan distances between cell centres.

===== ====== ======= ============= ============ =========
Chain Length Lockups First flop on Longest hop  Wire (mm)
                                   (um)
===== ====== ======= ============= ============ =========
0     1181   1       clk_core      195.2        20.0
1     1180   1       clk_core      51.4         18.1
2     1180   1       clk_core      71.0         18.1
3     1180   1       clk_core      75.8         17.4
4     1180   1       clk_core      71.1         18.7
5     1181   1       clk_adc       195.7        20.7
6     1181   1       clk_core      57.9         19.3
7     1180   1       clk_core      60.7         19.9
===== ====== ======= ============= ============ =========

The netlist written from the placed DEF shifted a pattern through every
chain in the scan bench (11.9 s), and chain 1 given as one flop longer or
shorter failed. check-scan passed, and failed on a copy of the DEF with one
chain flop moved 1 mm. Floorplan, placement and scan stitching take 40 s.

5 Open Points
-------------

In the capture constraints the placed design has the same worst slack as in
the functional ones (+0.645 ns). In the shift constraints the chains meet
setup with +14.5 ns on clk_core and +1.08 ns at the head latches on
clk_adc. The stat outputs miss by up to 16.8 ns there, on paths from the
TAP's scan-out enable: the crossing bound of 8.333 ns from tck and the
18 ns output delay leave a required time of -9.667 ns, which no layout can
meet. The shift constraints now hold the scan-out enable at 1, as the test
program loads it before shifting, so these paths are no longer timed in
shift. The lockup latches' hold in shift, and the hold of the short hops,
are left to hold repair after the clock tree, which the flow's constraints
time with both clocks in phase. STA warns that the set_max_delay from the
ADC pads ends at a head latch's D input. The fail data of the MBIST, which
gathers all twelve wrappers' fail registers next to the TAP's capture
register, still sends about half of the traffic across rows B and C. The
stitched placed netlist was proved equal to the RTL with scan_en and
test_mode at 0.
