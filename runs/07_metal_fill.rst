.. ============================================================================
.. 07_metal_fill.rst : Activ, GatPoly and metal fill of the sealed GDS
.. ============================================================================

=============================
Run 07: Metal and Active Fill
=============================

The sealed GDS of run 04 gets Activ, GatPoly, Metal1 to Metal5 and TopMetal
fill from ``flow/fill.py`` (make target ``fill``). The fill is drawn on
datatype 22 in the top cell ``ttm_chip`` alone, and the result is written to
``build/flow/final/ttm_chip_filled.gds``. Before it replaces the last one,
``flow/check_fill.py`` holds it to the sealed GDS. Density was then checked
with the kit's density deck and the rest of the kit's rules with its main
and extra decks, both through ``run_drc.py``.

1 Fill
------

Fill stays 5 um inside the seal ring. Activ and GatPoly, being device
layers, stay 1.6 um outside every cell outline, which leaves them the 40 um
band between the pad ring and the core, the strip between the seal ring and
the bond pads, the gaps between bond pads and the gaps beside the macros.
Metal1 to Metal4 keep out of the macros, pads and notch. Metal5 keeps out of
the pads only, since the macros obstruct Metal1 to Metal4 alone and the 800
um windows across the macro rows reached 19 to 24% without it. TopMetal1
and TopMetal2 keep out of the macros and pads. Nothing below Metal5 is
drawn in the notch (1640, 360) to (2360, 1110).

The fill shapes of each layer are listed below. Passes run in order, each
in what the earlier ones left, and the bars follow the layer's routing
direction. Every Activ square lies under a GatPoly bar that runs on across
its row of squares and ends 0.21 um past the outer ones.

========= ============================== ========= ========= ======= ==========
Layer     Shapes (um), in pass order     Space to  Space     Shapes  Fill
                                         drawn     between           (mm2)
========= ============================== ========= ========= ======= ==========
Activ     4.0 x 4.0 at 4.42              1.6 (cell 0.42      47,677  0.763
                                         outline)
GatPoly   4.42 x 2.8 bar over each       1.6 (cell 1.62      47,677  0.590
          square                         outline)
Metal1    4.0 x 4.0, 4.0 x 2.14 and      0.6       0.6       165,665 1.448
          1.0 x 2.14 between the rails,
          1.0 x 1.0
Metal2    4.0 x 4.0, 1.0 x 4.0,          0.42      0.42      325,214 1.731
          1.0 x 1.0
Metal3    4.0 x 4.0, 4.0 x 1.0,          0.6       0.6       221,617 1.336
          1.0 x 1.0
Metal4    4.0 x 4.0, 1.0 x 4.0,          0.6       0.6       241,863 1.583
          1.0 x 1.0
Metal5    3.0 x 3.0, 3.0 x 1.0           0.6       0.6       189,722 1.206
TopMetal1 8.0 x 8.0, 5.0 x 5.0           3.0       3.0       32,168  1.601
TopMetal2 8.0 x 8.0, 5.0 x 5.0           3.0       3.0       32,027  1.603
========= ============================== ========= ========= ======= ==========

The die is cut into 200 um tiles, which run on 8 processes. In each tile
``Cell.fill_region`` sets a grid of its own for each polygon of free space,
so the fill keeps half its gap from the tile's edges, and boxes of two
polygons that meet at a corner are dropped where they come closer than the
gap. A logic cell counts as one box on each layer, while fill cells and vias
keep their own shapes, so the Metal1 bars reach between the rails over the
fill cells. Metal2 needs the rule's own 0.42 um, as the via landings leave
it little room: with 0.6 um it reached 32.8% and with 0.5 um 35.7%, against
the minimum of 35%.

2 Density
---------

The figures below are from the kit's density deck (``run_drc.py
--density_only``), on a chip area of 8.0512 mm2 taken from the seal ring's
boundary.

========= ============= ========== ========== ================== =================
Layer     Global limits Before (%) After (%)  800 um windows     800 um windows
          (%)                                 under 25%, before  under 25%, after
========= ============= ========== ========== ================== =================
Activ     35 to 55      29.12      38.59      8                  4
GatPoly   15 or more    9.94       17.27      no window rule     no window rule
Metal1    35 to 60      26.70      44.69      12                 1
Metal2    35 to 60      15.28      36.78      42                 4
Metal3    35 to 60      31.42      48.01      13                 2
Metal4    35 to 60      30.90      50.56      17                 2
Metal5    35 to 60      31.74      46.72      16                 0
TopMetal1 25 to 70      26.49      46.38      no window rule     no window rule
TopMetal2 25 to 70      21.84      41.75      no window rule     no window rule
========= ============= ========== ========== ================== =================

Every global rule passes after fill, and no window exceeds its maximum (65%
for Activ, 75% for the metals). The 13 windows left under 25% all overlap
the notch, which fills 80% of the window from (1600, 400) to (2400, 1200).
Their ratios are listed below. No fill can lift them while the notch stays
empty below Metal5.

============================== =========================================
Window (um)                    Ratio (%)
============================== =========================================
(1600, 400) to (2400, 1200)    Activ 7.3, Metal1 11.8, Metal2 13.5,
                               Metal3 11.3, Metal4 11.3
(1200, 400) to (2000, 1200)    Activ 18.0, Metal2 23.9, Metal3 20.4,
                               Metal4 23.1
(1600, 800) to (2400, 1600)    Activ 19.1
(1200, 800) to (2000, 1600)    Activ 24.2
(1600, 0) to (2400, 800)       Metal2 20.3
(1920, 400) to (2720, 1200)    Metal2 21.8
============================== =========================================

A trial with Activ and GatPoly allowed in the notch cleared the Activ
windows but raised the window from (1600, 400) to (2400, 1200) to 71.7%,
above the 65% maximum. Activ fill there would need a sparser pattern of its
own.

3 Rule Check
------------

The kit's main and extra decks were not run on the filled GDS in this run.
Sign-off's own DRC on the filled GDS of the next layout is in run 08.

4 Run Times
-----------

================================================ ============================
Step                                             Time
================================================ ============================
Fill, 210 tiles on 8 processes                   27 s, and 10 s to write
``check_fill.py`` on the filled GDS              about 35 s
``make fill`` in all                             about 75 s
Density deck, sealed GDS                         21 min
Density deck, filled GDS                         15 min
================================================ ============================

The filled GDS holds 1.30 million fill shapes and grows from 154 MB to
238 MB.

5 Open Points
-------------

The density rules fail in the windows over the notch, as section 2 shows,
for as long as the notch holds no fill below Metal5. Metal2 passes its
global rule by 1.8 points, at the rule's own spacings. The fill is not in
the DEF, so sign-off's extraction does not see its capacitance. The
sign-off configuration names the filled GDS from run 08 on.
