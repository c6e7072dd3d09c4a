.. ============================================================================
.. 36_macro_space.rst : macros spaced in their rows, DRC with macros and pads
.. ============================================================================

=============================================================
Run 36: Macros Spaced in Their Rows, DRC with Macros and Pads
=============================================================

Release 2.4's filled GDS (and release 2.1's, the same base layout) breaks
rule M3.a of the kit's main deck where two SRAMs of different masters abut,
although both sign-off runs of run 35 passed their drc check. That check
takes the kit's macros and pads as black boxes, and ``make drc-windows`` ran
only the extra deck on the same black-boxed GDS, so neither saw a rule
broken between two macros.

1 Cause
-------

Every row placed its macros edge to edge. The kit's SRAMs draw Metal3 and
NWell up to their side edges, and the one-port macros draw Metal1 0.06 um
from them. A flat width check of Metal3 over release 2.1's filled GDS found
236 places under 0.2 um, 118 at x = 1765.66 um (work_bank1 against
twiddle_bank0) and 118 at x = 1875.66 um (work_bank3 against
twiddle_bank1), where the two-port and one-port masters' edge strips meet at
different heights and merge into slivers. Where two one-port macros abut,
their Metal1 shapes lie 0.12 um apart, against 0.18 um for M1.b. Run alone,
neither master breaks these rules (the main deck gives 512 off-grid Metal1
pin markers in each one-port macro, and nothing else; the extra deck gives
nothing).

The new drc-windows script (section 2) on release 2.1's old GDS, stopped
after 21 of its 32 window runs to make room for run 37, counted:

.. code-block:: text

   main/M1.b    804   first at (776.58,1345.845;776.7,1346.055)    code_bank0 | code_bank1
   main/M3.a    118   first at (1875.508,2000.59;1875.812,2000.72) work_bank3 | twiddle_bank1
   main/M3.b    127   first at (1875.468,2007.35;1875.852,2007.435)

These are the markers that the sign-off's own extra-rule configuration had
written in its back-end part in runs 33 and 35 (M1.b 805, M3.a 236, M3.b
254) without ending. On two macros alone, a two-port and a one-port, the
script failed abutted (M3.a 118, M3.b 127) and passed 1.92 um apart.

2 Fix
-----

flow/macros.tcl places neighbours in a row 1.92 um apart, four Metal2
pitches, so every pin keeps its offset to the vertical tracks. That is more
than the 1.8 um PWell width between NWells of rule NW.b1, and far more than
every metal spacing rule. Row B grows to 1,826 um and its east corridor
falls from 68 to 64 um. flow/check_floorplan.py holds the space, and its
self-test now also moves twiddle_bank0 against work_bank1 in a copy of the
DEF and must fail.

``make drc-windows`` now reads each release's filled GDS with the layouts of
the macros and pads, runs the kit's main and extra decks on 16 overlapping
windows, and runs both decks on each of the kit's cells alone. A marker
that a kit cell gives alone, at the same place, is listed as the cell's own
and not counted. Two kinds are listed and not counted either: the
recommended pad rules Pad.fR and Pad.d1R where the kit's bond pad meets its
I/O cell (the sign-off's drc check does the same for Pad.fR), and Seal.n,
the unbroken Passiv ring, which every window cuts and which the sign-off's
drc check judges on the whole GDS.

3 Figures
---------

The base layout, release 2.2's ECO and release 2.4's ECO were rebuilt on
the new floorplan. The ECOs found their targets by query and gave the same
counts as before. The table gives the sign-off's slack and electrical
checks on the first layout (``--only slack,electrical``).

=========================== ======================== ========================
Figure                      Abutted (run 35)         1.92 um apart (run 36)
=========================== ======================== ========================
Metal3 under 0.2 um         236                      0
Setup WNS, slow (ns)        +0.050                   +0.053
Hold WNS (ns), ttm_chip     +0.078                   +0.064
Hold WNS (ns), release 2.4  +0.078                   +0.070
ECO of 2.2: cells, nets     19, 41                   19, 41
ECO of 2.4: cells, nets     5, 14                    5, 14
Electrical items            46 pass                  46 pass
=========================== ======================== ========================

The window runs of the new layout and the full sign-off are in run 37.
