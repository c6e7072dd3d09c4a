.. ============================================================================
.. releases.rst : releases of ttm_chip, their changes and figures
.. ============================================================================

=====================================
Kilkeelo-TTM Releases
=====================================

1 Design
========

Kilkeelo-TTM is one flat chip, ``ttm_chip``, with its pad ring in IHP SG13G2.
The core runs at 120 MHz with twelve SRAM macros and 78 pads, full scan in
eight chains, March C- MBIST and an IEEE 1149.1 TAP. Every release is this
design. Releases 1.0, 2.0 and 2.1 are built from the RTL by the base flow.
Releases 1.1, 1.2, 2.2 and 2.4 are ECOs on the routed database of the layout
before them, each judged by a sign-off configuration of its own. Release 2.3
keeps release 2.2's layout and adds a graded production pattern set.
Release 2.5 is a new layout by the base flow, to which the ECO scripts of
releases 2.2 and 2.4 are applied in turn. A release
counts as signed off only when the machine's ``signoff`` command gives
SIGNOFF PASS in its release run.

The table lists the releases with the review findings that each closes
(Kilkeelo-TTM Design Review), the commit at which it was built and its
release run.

======= ================================================= ============== ========== =======
Release Change                                            Findings       Commit     Run
======= ================================================= ============== ========== =======
1.0     first signed-off layout                           C1 to C5       90b67a6    12
1.1     BIST_EN held at 0 in test mode, by ECO            C6             1e8b5a3    14
1.2     north and south supply pads strapped to the core  C7, C8         98588f4    17
        ring, by ECO
2.0     clock gates and buf_2 leaf drivers, new layout    C9, C11 to C14 2142080    21
2.1     one supply strap narrowed to 30 um                C15            ba09739    26
2.2     SRAM memory enables held low in scan shift, by    C16 to C24     e042420    29
        ECO
2.3     graded production pattern set, 368 patterns       C25 to C38     150f1ed    33
2.4     one epoch for a stall on P = 0, STATUS bit 12     C39, C40       e06e121    35
        only for frames that acquisition takes, by ECO
2.5     neighbouring macros 1.92 um apart, new layout     C41, C42       279e2a6    37
        with the function and ECOs of release 2.4
======= ================================================= ============== ========== =======

Timing, IR drop, power, DRC, coverage and mutants are the sign-off command's
own figures on its extraction, in every mode. The clock-tree, scan-chain,
IR-by-mode and netlist-simulation figures come from the project's own
scripts on the same layout. Power and IR drop rest on typical models alone
and are estimates.

The table gives the main figures of each release as it was built. Release
2.3 has release 2.2's layout and figures. Run 20 holds the full comparison of release 2.0 with release 1.2,  by group, unit,
macro and mode.

============================== ============ ============ ============ ============ ============ ============ ============ ============
Figure                         1.0 (run 12) 1.1 (run 14) 1.2 (run 17) 2.0 (run 21) 2.1 (run 26) 2.2 (run 29) 2.4 (run 35) 2.5 (run 37)
============================== ============ ============ ============ ============ ============ ============ ============ ============
Workload power (mW)            83.3         83.3         83.29        60.16        60.16        60.17        60.17        59.54
Clock network, registers (mW)  n/a          n/a          17.64, 28.98 8.17, 16.09  8.17, 16.09  n/a          8.17, 16.10  7.70, 16.04
Logic, macros (mW)             n/a          n/a          10.96, 25.56 10.46, 25.29 10.46, 25.29 n/a          10.46, 25.29 10.35, 25.29
Setup WNS, slow (ns)           +0.052       +0.052       +0.052       +0.050       +0.050       +0.050       +0.050       +0.053
Hold WNS, fast (ns)            +0.058       +0.058       +0.058       +0.078       +0.078       +0.078       +0.078       +0.070
IR drop, workload              0.76%        0.76%        0.55%        0.43%        0.43%        0.43%        0.43%        0.43%
IR drop, MBIST                 0.71%        0.71%        0.57%        0.46%        0.46%        0.46%        0.46%        0.46%
clk_core skew, slow (ns)       0.271        0.271        0.271        0.275        0.275        0.277        0.277        0.237
Placed cells                   68,518       68,519       68,519       72,071       72,071       72,090       72,095       69,055
Sign-off checks passed         30           31           31           30           30           31           31           31
============================== ============ ============ ============ ============ ============ ============ ============ ============

2 Release 1.0
=============

Release 1.0 is the first layout signed off (commit 90b67a6, run 12). It was
built from the RTL to the routed, hold-repaired, sealed and filled GDS, and it
holds the fixes of the closure findings C1 to C5 (Kilkeelo-TTM Design Review,
section 2). Finding C6, the BIST_EN pins of the SRAMs in scan shift, was left
open in it. Its figures are given in section 1.

Release 1.0 is rebuilt together with releases 1.1 and 1.2 at commit 98588f4
(section 4).

3 Release 1.1
=============

Release 1.1 (commit 1e8b5a3, run 14) holds every SRAM's BIST_EN at 0 while
test_mode is 1, which closes review finding C6 (Kilkeelo-TTM Design Review,
section 3). It is an ECO on release 1.0's routed database, with one gate
placed and four nets routed again. Release 2.0 writes the same BIST select
gate into the RTL.

Release 1.1 is rebuilt at commit 98588f4 (section 4).

4 Release 1.2
=============

Release 1.2 (commit 98588f4, run 17) straps the north and south supply pads
to the core ring on TopMetal1 and TopMetal2, which closes review finding C7
(Kilkeelo-TTM Design Review, section 4). It is an ECO on release 1.1's routed
database, and no cell or signal wire changed. Finding C8, the unknown bits of
the capture patterns, is closed without a change to the design. MBIST runs
to its end before the first pattern, which leaves every SRAM word known
(run 16).

Releases 1.0 to 1.2 stand as they were built, from the layout of release 1.0
and two ECOs on its routed database. All three are rebuilt at commit 98588f4
from a fresh clone with ``make signoff SIGNOFF_ARGS=--release``, which builds
releases 1.0, 1.1 and 1.2 and runs the release run of ttm_chip_eco2 and every
own check of release 1.2 (run 17: SIGNOFF PASS, 31 checks, 4,550 s). The ECO
scripts, patch and configurations of releases 1.1 and 1.2 live at that
commit.

5 Release 2.0
=============

Release 2.0 closes review finding C9 (Kilkeelo-TTM Design Review, section
5). Release 1.2's 83.29 mW had never been split. Run 18 broke it down from
the sign-off's own per-instance power. Registers and their clock network
took 46.6 mW, over half, while the logic took 10.96 mW and the macros
25.56 mW. The frame, code and work banks make exactly the accesses that the
algorithm needs, so the macros could fall only with a different schedule.
But 3,433 registers ran on the free clock, and 16.4 mW of register power
fell on registers whose contents changed in under 5% of cycles. These were
the host's settings and result holding registers, the published results,
the peak finder's bins, the half-band delay lines, the SRAM wrappers' read
and fail registers, the twiddle initializer and the frame router.

The changes below follow from that breakdown. Each went into the
specification (Kilkeelo-TTM Ranging Modem, section 2.3) and through a review
before the RTL, which gave findings C11 to C14.

- Clock gates on eleven register groups, each gate enabled by the OR of the
  load conditions of the registers behind it, so that no register loads
  differently and the locked chip testbench passes unchanged.
- Three register groups load only when their data is used.
- The clock trees' leaf drivers are sg13g2_buf_2, which drive a leaf's
  35 fF at a quarter of the internal energy of the builder's own buf_8
  (run 19: 1.0 mW).
- The BIST select gate of release 1.1 is written into the RTL, and the
  supply straps of release 1.2 are drawn by the power grid's script right
  after the grid (flow/supply_straps.tcl, the same 8 straps and 118 cuts).
  The ECO scripts, patch and configurations of releases 1.1 and 1.2 have
  left main.

.. image:: ../runs/ttm_chip_straps_north.png
   :width: 300
   :alt: straps of pads vdd_n0 and vss_n0

The twiddle banks read ten times the words that the transforms need
(35,840 against 3,584 reads a frame, run 18). Reading each once would change
the butterfly order, so it was held back, since the gates met the power goal
with margin.

Five of the sign-off's mutants survived the locked chip testbench in run 20.
Three lie in logic that release 2.0 moved behind its gates, one only keeps a
tracking channel's clock running, and the workload's NCO word of zero hides
the last. A unit testbench kills each of them on a mutated copy of its file
(``make unit-mutants``, run 23).

Finding C10 of the same review, the kit's extra DRC rules, remains open.
Their own sign-off job did not end within four hours on release 2.0 (runs 22
and 25), and ``make drc-windows`` stands in for it. The power breakdown of a
sign-off run is written by ``python3 flow/power_breakdown.py`` (Tools of the
Kilkeelo-TTM flow, section 2).

Release 2.0 is rebuilt at commit 2142080 with ``make signoff
SIGNOFF_ARGS=--release`` (run 21).

6 Release 2.1
=============

Release 2.1 changes one supply strap and closes review finding C15
(Kilkeelo-TTM Design Review, section 5). flow/supply_straps.tcl drew every
strap 30 um wide, but let a strap take in a shape of its own net that would
leave a notch beside it. At pad_vss_n1 that made a TopMetal1 plate 32.3 um
wide, over the 30 um that the kit's slit rule (Slt.c.TM1) allows without
slits. The strap now gives up on its far side what it takes in, and the
script stops on any strap over 30 um (run 25). ``make drc-windows`` found one
marker on release 2.0, fixed in release 2.1, and none on release 2.1 (runs 25
and 26).

Release 2.1 is rebuilt at commit ba09739 with ``make signoff
SIGNOFF_ARGS=--release`` (run 26). Main's ``make signoff`` also rebuilds it
and judges it with ttm_chip.toml beside release 2.2.

7 Release 2.2
=============

7.1 Change
----------

Release 2.2 closes review findings C16 to C18 (Kilkeelo-TTM Design Review,
section 6). In scan shift the request, address and data flops of every SRAM
port shift random data, so on release 2.1 every macro read or wrote at every
shift edge. At the last shift of capture pattern 12, port A of work_bank3
read the word that port B wrote. This left the macro's output undefined and
failed the pattern timed at both corners (run 24), and the accesses took
57.32 mW in shift at 25 MHz, nearly the workload's 60.16 mW at 120 MHz. Now
every SRAM port's memory enable takes its request AND NOT (test_mode AND
scan_en), so no shift edge reaches a macro, while capture, functional, MBIST
and JTAG behaviour are those of release 2.1 (Kilkeelo-TTM Ranging Modem,
section 6). The rule was written into the specification, the interface and
the scan protocol before the patch, and a review of it against the
requirements gave findings C19 to C24, each fixed before the first sign-off
run.

The change is an ECO by the requirements' rule, made on release 2.1's routed
database. Three NAND2 hold gates and 16 AND2 gates were placed in free sites,
no other cell moved, and 41 nets were routed again. The base layers changed
for the new cells, since the layout holds no spare cells, so release 2.2
needs a full mask set. Release 2.1's RTL stays as it is, and the base flow
builds its function, on release 2.5's floorplan (section 10).

The table lists the files that build release 2.2 on main.

======================================= ==========================================================
File                                    Role
======================================= ==========================================================
eco/sram_enable_hold.patch              the RTL change, applied by make to a copy of rtl/, whose
                                        synthesis is the reference of the equivalence check
flow/eco_sram_enable.tcl                the ECO on release 2.1's routed database: the 16 enable
                                        pins, their channels and the scan_en and test_mode nets
                                        found by query, three sg13g2_nand2_2 hold gates and 16
                                        sg13g2_and2_1 placed in free sites with every other cell
                                        locked, the touched nets rerouted, then fill
signoff/ttm_chip_eco3.toml              its sign-off configuration: the locked limits, the power
                                        and outline goals, a ``[frozen]`` table against release
                                        2.1's DEF, goals of 19 cells added, none moved and 41 nets
                                        rerouted
tools/eco3.mk                           the make targets of the patched RTL, its synthesis, the
                                        ECO, the GDS and the fill
======================================= ==========================================================

The first layout placed the new cells on the wires that drop to the macros'
address pins, and the router moved 11 neighbouring nets to reach the new
pins, so the first sign-off run counted 52 rerouted nets against the goal of
41. The cells are now placed 20 um in front of their pins, clear of the
other nets' Metal1 and Metal2 wires, and exactly the 41 touched nets are
routed again (run 27). The netlist simulations gained an assertion that no
memory enable is high at a shift edge, which fails on release 2.1's netlist
and on a netlist with the hold bypassed. The expected responses of the
capture patterns mark a port output left undefined by a same-word read and
write as unknown (run 28).

A sixth mutant survived in the hold (the two-port write enable without its
gate), since the locked testbench never raises test_mode. The enable hold
unit testbench kills it and the same mutant on the other two ports (run 28).

7.2 Figures
-----------

The table gives release 2.2 beside release 2.1 as built (run 26). Setup and
hold are the worst of every mode, since func, shift, capture, mbist and jtag
give the same worst ends. The timing excerpt of each mode is kept in
runs/reports.

====================================== ======================== ========================
Figure                                 2.1 (run 26)             2.2 (run 29)
====================================== ======================== ========================
Cells added, moved; nets rerouted      n/a                      19, 0; 41
Setup WNS, slow; fast (ns)             +0.050 (tdo); +2.821     +0.050 (tdo); +2.821
Setup, every other end, slow (ns)      +0.604                   +0.602
Hold WNS, slow; fast (ns)              +0.091; +0.078           +0.082; +0.078
Memory enables, setup; hold (ns)       n/a                      +3.999 (slow); +0.152 (fast)
scan_en to the enables in shift,       n/a                      +17.368 (slow); +1.117 (fast)
setup; hold (ns)
Workload power (mW)                    60.16                    60.17
Shift power at 25 MHz (mW)             57.32                    51.64
IR drop, workload, VDD; VSS            0.389%; 0.429%           0.389%; 0.429%
IR drop, shift, VDD; VSS               0.276%; 0.301%           0.255%; 0.267%
IR drop, MBIST, VDD; VSS               0.414%; 0.458%           0.414%; 0.458%
Largest supply pad current (mA)        13.37 (pad_vss_n0)       13.37 (pad_vss_n0)
Capture patterns, zero delay           68 pass                  68 pass
Capture patterns, slow and fast SDF    36 timed pass; of all    68 pass at both corners,
                                       68, pattern 12 fails     0 timing check violations
                                       (run 24)
Chains; longest hop                    1,180 to 1,181; 188.2 um 1,180 to 1,181; 188.2 um
DRC; extra rules in 16 windows; LVS    0; 0; clean              0; 0; clean
Mutants, all and control               90.0%, 90.0%             90.0%, 85.0%
Sign-off                               SIGNOFF PASS, 30 checks  SIGNOFF PASS, 31 checks
====================================== ======================== ========================

The own scripts pass on release 2.2's layout in run 29. They cover the fill
check and its planted faults, the clock-tree report, the reset, MBIST and
scan-shift simulations of the routed netlist, the BIST select assertion and
its bypass fault, and the memory enable assertion, which fails on release
2.1's netlist and on the bypassed hold. They also run all 68 capture
patterns at zero delay and with delays at both corners, the marking of a
same-word read and write on a constructed pattern set, and the IR table of
all three modes with its strap fault. The hand-off views (LEF, Liberty per
corner, SPEF at the nominal, maximum and minimum RC, SDC per mode, netlist,
GDS) come from ``make views``.

7.3 Rebuild
-----------

Release 2.2 is rebuilt from a fresh clone of commit e042420 with ``make
signoff SIGNOFF_ARGS=--release``. In run 29 this gave SIGNOFF PASS in the
sign-off run of release 2.1 (ttm_chip) and in the release run of release 2.2
(ttm_chip_eco3), with 30 and 31 checks and nothing open, and every own check
passed. ``make drc-windows`` found no marker of the kit's extra rules on
release 2.2 (run 29).

8 Release 2.3
=============

Release 2.3 keeps release 2.2's layout and hands off a graded production
pattern set (review findings C25 to C38). The timed pattern runs apply every
SDF entry or list its class (run 30). The project's own stuck-at fault
simulator grades the set at every standard-cell pin of the final netlist,
and sampled faults are injected into the netlist simulation to check it. A
top-up of 300 deterministic patterns from the project's own SAT test
generator follows the 68 capture patterns, in five chunks of 60, each after
its own MBIST run (runs 31 and 32). The table gives the set's figures.

=================================== ==========================================
Figure                              Release 2.3 (runs 32 and 33)
=================================== ==========================================
Patterns                            368 (68 and 300 top-up) in 6 chunks
Shift cycles; test time at 25 MHz   441,694; 18.83 ms with MBIST per chunk
Tester memory                       10,430,592 bits, 0 masked
Stuck-at test coverage (collapsed)  90.96% against the target of 95%
Timed runs                          every chunk at slow and fast, 0 miscompares,
                                    every SDF timing check applied
=================================== ==========================================

The coverage misses its target and is listed in signoff/pending, so release
2.3 is not signed off on it. About 12,200 faults change the shift, and the
grade, which does not follow a changed load, counts them as not detected.
Such faults injected into the netlist miscompared, so the injection check
fails on 9 of its 30 undetected faults (run 33). Release 2.3 is rebuilt from
a fresh clone of commit 150f1ed with ``make signoff
SIGNOFF_ARGS=--release``, which in run 33 gave SIGNOFF PASS for ttm_chip (30
checks) and in the release run of ttm_chip_eco3 (31 checks).

9 Release 2.4
=============

9.1 Change
----------

Release 2.4 closes review findings C39 and C40 (Kilkeelo-TTM Design Review,
section 8). A negative code frequency can hold the code phase for one
sample. Release 2.3 took an epoch at every sample on P = 0, so a stall there
gave two records for one code epoch, and the loops took the second one's q
and prompt. A channel now takes an epoch only at the sample to which an
advance brought P = 0 (Kilkeelo-TTM Ranging Modem, section 4.4). STATUS bit
12 came from the frame writer alone, which is inside a frame whether or not
acquisition is enabled, and it missed a frame that acquisition was
processing while the writer waited. It is now set when an MBIST run stops a
frame that acquisition is processing or that the writer is filling with
acquisition enabled (Kilkeelo-TTM Interface, section 4.3).

The change is an ECO on release 2.2's routed database. Five cells were placed
beside the cells that they drive, no other cell moved, and 14 nets were
routed again (run 34). The base layers changed for the new cells. The
production pattern set of release 2.3 is kept, and its expected responses
come from the placed netlist with both ECOs written in. The table lists the
files that build release 2.4 on main, beside those of release 2.2 (section
7.1), which it needs as its start.

======================================= ==========================================================
File                                    Role
======================================= ==========================================================
eco/epoch_stall.patch                   the epoch rule: the wrap term of tracking_channel.sv gated
                                        by code_carry != 0
eco/mbist_dropped.patch                 STATUS bit 12 from mbist_hold AND ((writing AND
                                        acq_enable) OR acq_busy), with acq_busy brought to the
                                        frame writer
flow/eco_targets.py                     finds the nets to edit in release 2.2's netlist by their
                                        function, computed from the kit's Liberty
flow/eco_epoch_drop.tcl                 the ECO on release 2.2's routed database: one
                                        sg13g2_o21ai_1 and one sg13g2_inv_1 in each channel and
                                        one sg13g2_a21o_1 in front of the flag, placed with every
                                        other cell locked, the 14 touched nets rerouted, then fill
signoff/ttm_chip_eco4.toml              its sign-off configuration: the locked limits, the power
                                        and outline goals, a ``[frozen]`` table against release
                                        2.2's DEF, goals of 5 cells added, none moved and 14 nets
                                        rerouted
tests/netlist/epoch_drop_gate.py        the same gates written into the placed netlist that the
                                        capture patterns take as their reference, and a check of a
                                        netlist by the functions of its nets
tools/eco4.mk                           the make targets of the patched RTL, its synthesis, the
                                        ECO, the GDS and the fill
======================================= ==========================================================

The first layout rerouted 16 nets against the goal of 14, because the
router's antenna repair put jumpers on two nets of release 2.2 whose routed
wires pass. The ECO now leaves that repair out and fails on any antenna
violation after routing (run 34).

9.2 Figures
-----------

The table gives release 2.4 beside release 2.2 as built. Every timing
figure is release 2.2's, because the new cells lie off the worst paths, and
every end other than tdo keeps at least +0.602 ns at the slow corner.

====================================== ======================== ========================
Figure                                 2.2 (run 29)             2.4 (runs 34 and 35)
====================================== ======================== ========================
Cells added, moved; nets rerouted      19, 0; 41                5, 0; 14
Setup WNS, slow; fast (ns)             +0.050 (tdo); +2.821     +0.050 (tdo); +2.821
Setup, every other end, slow (ns)      +0.602                   +0.602
Hold WNS, slow; fast (ns)              +0.082; +0.078           +0.082; +0.078
Workload power (mW)                    60.17                    60.17
IR drop, workload, VDD; VSS            0.389%; 0.429%           0.389%; 0.429%
IR drop, shift, VDD; VSS               0.255%; 0.267%           0.255%; 0.267%
IR drop, MBIST, VDD; VSS               0.414%; 0.458%           0.414%; 0.458%
Capture patterns, zero delay and slow  68 pass                  368 pass (release 2.3's
and fast SDF                                                    set), 0 timing check
                                                                violations
Stuck-at test coverage (collapsed)     n/a                      90.96% of 343,806
Chains; longest hop                    1,180 to 1,181; 188.2 um 1,180 to 1,181; 188.2 um
DRC; LVS                               0; clean                 0; clean
Coverage, lines and branches           98.7%, 97.0%             98.7%, 97.0%
Mutants, all and control               90.0%, 85.0%             90.0%, 85.0%
Sign-off                               SIGNOFF PASS, 31 checks  SIGNOFF PASS, 31 checks
====================================== ======================== ========================

The own scripts pass on release 2.4's layout in run 35, as listed for
release 2.2 in section 7.2, together with the top-up chunks, the fault
grade and ``make check-eco-netlist``. The injection check of the grade
fails on 13 of its 30 undetected faults, as signoff/pending lists (run 35).

9.3 Rebuild
-----------

Release 2.4 is rebuilt from a fresh clone of commit e06e121 with ``make
signoff SIGNOFF_ARGS=--release``. In run 35 this gave SIGNOFF PASS in the
sign-off run of release 2.1 (ttm_chip) and in the release run of release 2.4
(ttm_chip_eco4), with 30 and 31 checks, and every own check passed but the
injection check. Release 2.2's own configuration is run with ``make
signoff-2.2``.

10 Release 2.5
==============

10.1 Change
-----------

Release 2.5 closes review findings C41 and C42 (Kilkeelo-TTM Design Review,
section 9). Every row placed its SRAMs edge to edge, and the kit's macros
draw Metal3 and NWell up to their side edges. Where a two-port and a
one-port macro met, their Metal3 edge strips merged into slivers that break
M3.a and M3.b, and two one-port macros left 0.12 um between Metal1 shapes,
which breaks M1.b. The sign-off's drc check takes the kit's macros as black
boxes and did not show it. Neighbours in a row are now 1.92 um apart
(Kilkeelo-TTM Ranging Modem, section 7.2), and ``make drc-windows`` runs the
kit's main and extra decks on each release's filled GDS with its macros and
pads (run 36).

The floorplan change makes a new layout. The base flow builds it with
release 2.1's function, and the ECO scripts of releases 2.2 and 2.4 apply
their changes to it, each with the same numbers of cells added and nets
rerouted as before. Function, pads, pin order, chains, modes and the chip
testbench are release 2.4's. The new chains trace to other lengths, so the
top-up patterns and their proofs were generated again with the same seed,
and the collision monitor of the pattern bench now takes a two-port bank
whose two clock pins reach the same clock pad through the same gates, since
the clock tree feeds them from different leaf buffers.

10.2 Figures
------------

The table gives release 2.5 beside release 2.4 as built.

The table gives release 2.5 beside release 2.4 as built. The worst setup
end other than tdo is now a peak finder register, and the layout holds
1,807 fewer hold delay cells, since clk_core's skew fell.

====================================== ======================== ========================
Figure                                 2.4 (run 35)             2.5 (run 37)
====================================== ======================== ========================
Cells added, moved; nets rerouted by   5, 0; 14                 5, 0; 14
the last ECO
Setup WNS, slow; fast (ns)             +0.050 (tdo); +2.821     +0.053 (tdo); +2.822
Setup, every other end, slow (ns)      +0.602                   +0.335
Hold WNS, slow; fast (ns)              +0.082; +0.078           +0.270; +0.070
Workload power (mW)                    60.17                    59.54
IR drop, workload, VDD; VSS            0.389%; 0.429%           0.388%; 0.428%
IR drop, shift, VDD; VSS               0.255%; 0.267%           0.252%; 0.264%
IR drop, MBIST, VDD; VSS               0.414%; 0.458%           0.413%; 0.455%
Stuck-at test coverage (collapsed)     90.96% of 343,806        91.12% of 342,445
Chains; longest hop                    1,180 to 1,181; 188.2 um 1,180 to 1,181; 195.3 um
DRC; LVS                               0; clean                 0; clean
Kit's decks in windows, macros and     not run                  0 markers
pads included
Coverage, lines and branches           98.7%, 97.0%             98.7%, 97.0%
Mutants, all and control               90.0%, 85.0%             90.0%, 85.0%
Sign-off                               SIGNOFF PASS, 31 checks  SIGNOFF PASS, 31 checks
====================================== ======================== ========================

The own scripts pass on release 2.5's layout in run 37 but the injection
check of the grade, which fails on 11 of its 30 undetected faults, each of
which changes the shift, as signoff/pending lists.

10.3 Rebuild
------------

Release 2.5 is built from a fresh clone of commit 279e2a6 or later with
``make signoff SIGNOFF_ARGS=--release``. In run 37, on the layout that
commit ded01eb builds in the same way, the release run of ttm_chip_eco4 gave
SIGNOFF PASS with 31 checks, and the sign-off run of the base layout
(ttm_chip) SIGNOFF PASS with 30 checks. The pattern, top-up and
grade targets were run after their fixes in the same build (Run 37,
section 2).
