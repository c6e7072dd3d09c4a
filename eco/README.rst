.. ============================================================================
.. README.rst : RTL patches of the functional ECOs
.. ============================================================================

=====================================
Kilkeelo-TTM RTL Patches
=====================================

1 Design
========

The RTL under rtl/ is frozen at release 1.0, so ``make`` still rebuilds
release 1.0 exactly. A functional change after it is kept here as a patch
against rtl/, and a layout script in flow/ makes the same change on release
1.0's routed database. The patches are listed below. Release 1.2 is a
metal-only change (flow/eco_supply_straps.tcl) and has no patch, so its
sign-off reads release 1.1's patched copy.

=================== ======= ====================================================
File                Release Change
=================== ======= ====================================================
sram_bist_en.patch  1.1     BIST select of every SRAM held at 0 while test_mode
                            is 1 (layout by flow/eco_bist_en.tcl)
=================== ======= ====================================================

2 Use
=====

``make`` copies rtl/ to build/eco1/src and applies every patch in this
folder to the copy, in order of file name, with ``patch -p1 --forward``. A
patch that does not apply stops the build. build/eco1/design.json names the
patched files, so the sign-off of release 1.1 reads them with the testbench
and model of release 1.0. The patched copy is synthesized as the reference
of the equivalence check. It does not feed the layout, which is edited by
the ECO script alone.

=================== ========================================================
Command             Result
=================== ========================================================
``make eco1-rtl``   patched copy in build/eco1/src and its design.json
``make eco1-synth`` synthesis of the patched copy in build/eco1/synth
``make eco1``       the ECO on release 1.0's routed database, the GDS and
                    the filled GDS in build/eco1/final
=================== ========================================================

3 BIST Select in Test Mode
==========================

In ttm_core the BIST select of all twelve SRAM wrappers is sram_bist_en,
which is bist_en AND NOT test_mode. BIST_EN therefore stays at 0 in scan
shift and capture, while the MBIST controller's bist_en flop keeps its place
on its chain. With test_mode at 0 the design behaves as release 1.0. The
reason is given in the chip specification (Kilkeelo-TTM Ranging Modem,
section 6) and in the design review (Kilkeelo-TTM Design Review, finding C6).

In the layout the gate is one sg13g2_nor2b_1, u_core/sram_bist_en_gate, in
front of the first repeater of the BIST select tree. Its pins are connected
as below.

===== ========================================================================
Pin   Net
===== ========================================================================
B_N   u_core/u_mbist/bist_en, the controller's register
A     the test_mode buffer-tree net that passes nearest the tree's first
      repeater (net16529 in release 1.1)
Y     u_core/sram_bist_en, into the first repeater
===== ========================================================================
