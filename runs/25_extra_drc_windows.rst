.. ============================================================================
.. 25_extra_drc_windows.rst : kit's extra DRC rules in windows, strap fix
.. ============================================================================

================================================
Run 25: Kit's Extra DRC Rules in Windows, Straps
================================================

The sign-off runs the kit's extra DRC rules as one KLayout job on the whole
GDS, flat and on one core (run 22). That job holds about 22 million contacts
and 443,721 filler cells in one flat layer set, and it did not end within
four hours. It was started once more on release 2.0's layout at the start of
this run (``signoff run signoff/ttm_chip_drc.toml --only drc --out
build/signoff/drc_extra``), and its state is given in section 3.

1 Stand-in
----------

``make drc-windows`` (flow/drc_windows.py) runs the same deck (the kit's
sg13g2_maximal.drc, recommended rules included) on the GDS that the sign-off's drc
check writes, from which the kit's macros, pads and fillers are already
taken out as black boxes. The GDS is cut into 4 x 4 windows, each a core
box with 60 um of margin, and the deck runs flat on each, eight at a time.
A marker counts only in the window whose core holds its centre. Clipping
makes markers along each window's outer edge (well, implant and area rules
on cut shapes), which lie 60 um outside the core and are dropped. No rule of
the deck reaches further than 30 um (the slit rule), and the density rules
run in the sign-off's own density deck. The script fails on any counted
marker, on a window without its report, and on a marker without a shape.

2 Release 2.0
-------------

On release 2.0's checked GDS the 16 windows took 27 min 48 s with six
running at a time beside other jobs:

.. code-block:: text

   16 windows of checked.gds, margin 60 um, deck sg13g2_maximal.drc
     Slt.c.TM1                 1   first at (2035.7,2601.36;2068,2660)
   1 markers in window cores, 44279 in margins dropped, 0 windows failed
   FAIL: 1 markers

Slt.c.TM1 allows TopMetal1 up to 30 um wide without slits. The marker is
the strap from pad_vss_n1 to the VSS ring, 32.3 um wide. flow/supply_straps.tcl
draws every strap 30 um wide, but a strap takes in a shape of its own net
that would leave a notch beside it, and here a 2.2 um TopMetal1 stripe of
the core grid ends in the ring band 0.1 um from the strap. The script's
comment held a slit limit of 35 um, which is not the kit's rule.

The first fix (commit 2529e48) left out a stripe that ends inside the ring
band. The release run of that layout failed the sign-off's own drc check,
because the ring on the north side is on TopMetal2 and nothing fills the
gap on TopMetal1:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2297 s
           fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (2037.95, 2603.86) in ttm_chip

On that layout the 16 windows found no marker (29 min 16 s): the strap was
30 um wide, and the kit's extra deck holds no TM1.b, which the sign-off's
main decks check. The stand-in stands in for the extra-rule job alone.

The fix kept (commit ba09739) takes the stripe in as before and gives up the
same width on the strap's far side, so the strap runs from 2035.7 to
2065.7 um, 30 um wide, with 26 TopVia2 cuts to the ring instead of 28
(116 in all). The script now stops on any strap over 30 um (FLW-0989).
Release 2.1 is that layout (run 26).

3 The sign-off's own job
------------------------

The sign-off's extra-rule job was started on release 2.0's layout before
the windows. It was stopped after 3 h 57 min on one core, holding 8.3 GB,
without having ended or written a marker, while the main decks of the same
run had finished within 50 minutes with only the uncounted markers inside
the kit's black boxes. It was not started on
release 2.1, whose layout differs from 2.0's only in one strap. The
configuration's drc check stands in signoff/pending with a ``tool:``
reason, and ``make drc-windows`` stands in for it.
