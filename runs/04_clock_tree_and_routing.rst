.. ============================================================================
.. 04_clock_tree_and_routing.rst : clock trees, routing and the first GDS
.. ============================================================================

====================================
Run 04: Clock Trees and Routing
====================================

The placed design of run 03 is taken on to a routed, filled GDS with a seal
ring. Each stage starts from the saved database of the stage before (make
targets ``cts``, ``grt``, ``route``, ``final`` and ``gds``), and the placed
DEF stayed byte for byte the same through every change of the flow's
settings. From placement to GDS the flow takes about two minutes.

1 Clock Trees
-------------

The trees are built with at most 8 sinks a cluster, as the Liberty fanout
limit binds clock nets too, and a skew bound of 0.25 ns. The TDO inverter
leaves the tck pad's net while the tree is built and goes back on it after,
so the TDO register sees the pad through its own inverter and one buffer.
That buffer is the only one that the rule for clocks of ten registers or
fewer had to add. The flow's SDC is then read again with the tree built,
and setup and hold are repaired at both corners with 0.3 ns of setup margin
and 0.1 ns of hold margin.

The first tree was built with a buffer distance of 160 um. It strung
repeaters of fanout 1 along every trunk and put clk_core at 5.6 to 5.8 ns of
latency, against 2.0 to 2.5 ns for clk_adc. The flow's SDC times scan_en
against both clocks, so 10,648 ends missed hold by up to 4.1 ns and repair
left -2.0 ns after 3,490 hold buffers. The tree builder spaces its own cells,
and without the distance the same tree has 3.0 to 3.2 ns.

================================= =========== =========== ========= ========
Tree                              clk_core    clk_adc     Hold WNS  Hold TNS
                                  latency     latency     (ns)      (ns)
                                  (ns)        (ns)
================================= =========== =========== ========= ========
Buffer distance 160 um            5.63-5.80   2.01-2.51   -4.118    -14,630
Buffer distance 400 um            4.04-4.18   1.88-2.43   -2.596    -2,563
Buffer distance 800 um            3.15-3.29   1.80-2.37   -1.449    -262
No buffer distance (this run)     3.02-3.16   1.82-2.39   -1.186    -188
================================= =========== =========== ========= ========

Hold is shown before repair, at the slow corner. The tree builder's own
figures for the kept tree are below, with 313 mm of clock wire in all.

======== ============ ========== ==================
Clock    Latency (ns) Skew (ps)  Register slew (ps)
======== ============ ========== ==================
clk_core 3.02-3.16    146        89.5
clk_adc  1.82-2.39    573        92.1
tck      1.12-1.13    9          50.5
======== ============ ========== ==================

report_clock_skew reads 1.77 ns on clk_core, because it counts the clock
gates' own pins, which the tree clocks early. At global route the registers
of clk_core are clocked between 2.68 and 3.31 ns at the slow corner, derates
included.

2 Routing
---------

Global routing uses Metal2 to Metal5 with half of Metal2 held back, as at
placement. With Metal3 at 0.5 or 0.4 it overflowed by 42 and 24 tracks,
all below work_bank0, whose pins face south onto Metal3. At 0.3 it
overflowed by 2 tracks after repair. The closing notes' 0.65 on Metal2
overflowed by 306 tracks, since the corridors beside row B need its upright
tracks.

============================= ======== ============= ========= =========
Metal2 / Metal3 / above       Overflow Worst place   Setup WNS Hold WNS
                                                     (ns)      (ns)
============================= ======== ============= ========= =========
0.5 / 0.5 / 0.15              42       (418, 2059)   +0.449    +0.147
0.65 / 0.5 / 0.15             306      (418, 2059)
0.5 / 0.45 / 0.15             42       (418, 2059)
0.5 / 0.4 / 0.15              24       (418, 2059)
0.5 / 0.3 / 0.15 (this run)   2        (504, 2088)   +0.464    +0.143
============================= ======== ============= ========= =========

Antenna repair after global routing, with a margin of 30% on the ratios,
left 2 nets over. Detailed routing on 8 threads ended with 0 violations after
5 passes (500, 76, 45, 27 and 26) and two repairs of the last markers; the
repair after it added 4 diodes and check_antennas then found none. The
routed signal wire is 4.61 m on Metal2 to Metal5 with 519,387 vias. Fill
cells are sg13g2_fill_1 and sg13g2_fill_2 alone.

3 Results
---------

Slacks are from the flow's SDC at both corners, on placement estimates after
the tree and on global-route estimates after routing. The final report uses
the same estimates, see section 4.

=============== ========= ========= ========= ========= ===========
Stage           Slow      Slow hold Fast      Fast hold Utilisation
                setup WNS WNS       setup WNS WNS
=============== ========= ========= ========= ========= ===========
Placed (run 03) +0.645    -0.641    +3.068    -0.260    52.0%
Tree, repaired  +0.330    +0.123    +2.966    +0.100
Global route    +0.464    +0.143    +3.035    +0.101    53.8%
=============== ========= ========= ========= ========= ===========

The final report gives +0.446 ns of setup and +0.100 ns of hold as the worst
of both corners. TNS is 0 at every stage. The repairs after the tree added 948 buffers and
1,505 hold buffers and removed 989, and those at global route added 1,041
buffers and 378 hold buffers. Cells take 1.156 mm2 and macros 0.962 mm2 of
the 3.940 mm2 L-shaped core. Run times are 24 s for the tree, 9 s for
global routing, 8 s for detailed routing and about a minute for the GDS.

4 Open Points
-------------

The router's extraction takes each of the 54 signal pad nets for open, since a
pad's pin meets its bond pad edge to edge with no wire, and then keeps no
parasitics at all. A short wire on Metal2 or TopMetal2 from the pad pin into
the bond pad did not change that. The final report therefore times on the
global route's estimate, and only sign-off extracts the routed design. Metal
fill is not yet added, so the density rules are expected to fail, and the
GDS's pins were not checked against the decks.
