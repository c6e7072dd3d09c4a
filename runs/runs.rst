.. ============================================================================
.. runs.rst : table of the layout runs of ttm_chip
.. ============================================================================

=====================================
Kilkeelo-TTM Runs
=====================================

Every run that decided something is listed below, newest last, with its
record. Slacks are at the slow corner (1.08 V, 125 C) with 250 ps of setup
uncertainty and 5% derate, under the functional constraints, with ideal
clocks until a clock tree exists. Hold is at the worst corner. Overflow is
that of the trial global route, in tracks. Area is the standard-cell area.

==== ========================= ============ ========= ========== ========= ======== ===== ==========
Run  Record                    Stage        WNS (ns)  TNS (ns)   Hold (ns) Overflow DRC   Area (um2)
==== ========================= ============ ========= ========== ========= ======== ===== ==========
01   01_first_synthesis        synthesis    -6.71     -1,769.6   n/a       n/a      n/a   1,005,732
02   02_floorplan_52           placement    -1.520    -181.4     -0.689    653      n/a   1,087,932
     (old 2.00 x 1.80 box)
02   02_floorplan_52           placement    +0.659    0.0        n/a       5        n/a   1,091,000
03   03_scan_chains            placement    +0.645    0.0        -0.641    39       n/a   1,086,000
04   04_clock_tree_and_routing global route +0.464    0.0        +0.101    2        n/a
04   04_clock_tree_and_routing routed       +0.446    0.0        +0.100    n/a      0     1,156,000
06   06_first_signoff          sign-off     +0.539    0.0        +0.015    n/a      116   1,155,867
06   06_first_signoff          pin budgets  -0.761    -0.761     -1.285    n/a      n/a   1,155,867
07   07_metal_fill             fill         n/a       n/a        n/a       n/a      n/a   n/a
08   08_tdo_clock_and_fill     sign-off     -0.558    -0.558     -0.039    n/a      13    1,170,263
09   09_hold_eco               sign-off     -0.558    -0.558     +0.088    n/a      9     1,173,710
10   10_tdo_pad_and_eco        slack        +0.053    0.0        +0.021    n/a      n/a   n/a
10   10_tdo_pad_and_eco        slack, tree  +0.052    0.0        +0.058    n/a      n/a   n/a
                               0.15 ns
11   11_notch_fill_signoff     sign-off     +0.052    0.0        +0.058    n/a      0     1,190,070
12   12_release                release      +0.052    0.0        +0.058    n/a      0     1,190,070
13   13_bist_select_eco        ECO sign-off +0.052    0.0        +0.058    n/a      0     1,190,083
14   14_release_1_1            release      +0.052    0.0        +0.058    n/a      0     1,190,083
15   15_supply_strap_eco       ECO sign-off +0.052    0.0        +0.058    n/a      1     1,190,083
15   15_supply_strap_eco       ECO, mended  n/a       n/a        n/a       n/a      0     n/a
16   16_pattern_mbist_step     patterns     n/a       n/a        n/a       n/a      n/a   n/a
17   17_release_1_2            release      +0.052    0.0        +0.058    n/a      0     1,190,083
18   18_power_breakdown        power        n/a       n/a        n/a       n/a      n/a   n/a
19   19_clock_gating_and_tree  slack, power +0.053    0.0        +0.058    n/a      n/a   n/a
     (19a, gates)
19   19_clock_gating_and_tree  slack, power +0.050    0.0        +0.078    n/a      n/a   n/a
     (19b, buf_2 leaves)
20   20_release_2_0_record     sign-off     +0.050    0.0        +0.078    n/a      0     1,204,372
21   21_release_2_0            release      +0.050    0.0        +0.078    n/a      0     1,204,372
22   22_extra_drc_rules        DRC, extra   n/a       n/a        n/a       n/a      n/a   n/a
                               rules
23   23_survivor_benches       unit benches n/a       n/a        n/a       n/a      n/a   n/a
24   24_all_patterns_timed     patterns     n/a       n/a        n/a       n/a      n/a   n/a
25   25_extra_drc_windows      DRC, extra   n/a       n/a        n/a       n/a      1     n/a
     (2.0)                     rules
25   25_extra_drc_windows      release      +0.050    0.0        +0.078    n/a      1     1,204,372
     (2529e48)
26   26_release_2_1            release      +0.050    0.0        +0.078    n/a      0     1,204,372
27   27_enable_hold_eco        ECO sign-off +0.050    0.0        +0.078    n/a      0     1,204,549
     (first layout)
27   27_enable_hold_eco        ECO record   +0.050    0.0        +0.078    n/a      0     1,204,549
28   28_enable_and_patterns    patterns     n/a       n/a        n/a       n/a      n/a   n/a
29   29_release_2_2            release      +0.050    0.0        +0.078    n/a      0     1,204,549
30   30_sdf_trace              patterns     n/a       n/a        n/a       n/a      n/a   n/a
31   31_first_grade            faults       n/a       n/a        n/a       n/a      n/a   n/a
32   32_topup_and_review       faults       n/a       n/a        n/a       n/a      n/a   n/a
33   33_release_2_3            release      +0.050    0.0        +0.078    n/a      0     1,204,549
34   34_epoch_drop_eco         ECO sign-off +0.050    0.0        +0.078    n/a      n/a   1,204,591
     (first layout)
34   34_epoch_drop_eco         ECO record   +0.050    0.0        +0.078    n/a      0     1,204,591
35   35_release_2_4            release      +0.050    0.0        +0.078    n/a      0     1,204,591
36   36_macro_space            slack        +0.053    0.0        +0.064    n/a      n/a   1,161,962
37   37_release_2_5            release      +0.053    0.0        +0.070    n/a      0     1,162,181
==== ========================= ============ ========= ========== ========= ======== ===== ==========

Run 01 used CHANNELS = 3; every later run uses CHANNELS = 2. Hold misses at
placement lie at the work banks' B_DIN pins and are left for hold repair
after the clock tree. Run 04 times under the flow's own constraints, at both
corners, on the global route's wire estimate. Its routed row is the final
report, worst of both corners, and its DRC count is that of the router.
Run 06 is the sign-off command's own extraction and timing of the run 04
layout, in every mode and corner. Its second row times the same layout with
the port budgets counted from the clock pads, and its DRC count holds only
density markers (no fill).

Run 07 added metal and Activ fill to the sealed GDS of run 04 and measured
its density with the kit's deck alone. Runs 08 and 09 are whole sign-off
runs on the filled GDS with pin-timed port budgets, in every mode. Their
setup figure is the tdo output budget, the worst other end having +0.700 ns
in both (an SRAM's read data into its register), and their DRC counts are
window-density markers over the notch. Run 09 is the layout after the hold
ECO.

Run 10 times the layout with the 16 mA tdo pad by the sign-off command's
slack, electrical and clocks checks alone, first with the clock tree bound
to 0.25 ns of skew and then to 0.15 ns. Run 11 is the whole sign-off run on
the second of these, sealed and filled with the notch fill cell, and the
first to give SIGNOFF PASS (runs/signoff.csv). Its area is the sign-off's
cell area, which counts the fill cells.
Run 12 is release 1.0, the same design rebuilt from a fresh clone and signed
off by a release run of the command.
Run 13 is release 1.1, the ECO on release 1.0's routed database that holds
the SRAMs' BIST_EN low in test mode, judged by its own configuration
(ttm_chip_eco1), which compares it with release 1.0's layout. Run 14
rebuilt both releases from a fresh clone and passed the release runs of
both configurations.
Run 15 is release 1.2, the ECO on release 1.1's routed database that straps
the north and south supply pads to the core ring, judged by ttm_chip_eco2.
Its second row is the mended strap, checked by drc, lvs, antenna, grid, ir,
routing and frozen alone. Run 16 traced the unknown bits of the capture
patterns on release 1.1's netlist and adds MBIST before the first pattern.
Run 17 rebuilt all three releases from a fresh clone and passed the
release run of ttm_chip_eco2.

Run 18 splits release 1.2's workload power (run 17's release folder) and
changes no layout. Run 19 is release 2.0's first layout, with the clock
gates of the RTL (19a), and the same with sg13g2_buf_2 leaf drivers in the
clock trees (19b), each timed by the sign-off's slack, electrical and clocks
checks and measured by its power check alone (61.16 and 60.16 mW). Run 20
is the record run of release 2.0 (SIGNOFF PASS at 60.16 mW) and run 21 its
release run from a fresh clone. Run 22 ran the sign-off DRC with the kit's
extra rules on that layout, and their job had not finished after four hours.
Run 23 added unit bench checks that kill the five mutants which survived
the locked chip testbench in run 20, and changes no design file.
Run 24 timed all 68 capture patterns on release 2.0's netlist, and pattern
12 failed at both corners on a same-word read and write of work_bank3 in
its last shift. Run 25 ran the kit's extra DRC rules in 16 windows, since
the sign-off's own job for them does not end. Its first row is release
2.0's layout, with one slit-rule marker on a supply strap. Its second row
is the release run of the first strap fix, whose sign-off DRC found a
TopMetal1 notch. Run 26 is release 2.1, the second fix, from a fresh clone.
Run 27 is release 2.2, the ECO on release 2.1's routed database that holds
every SRAM port's memory enable low in scan shift, judged by ttm_chip_eco3.
Its first row is the first layout, whose 52 rerouted nets missed the goal of
41, and its second the record run of the final layout. Run 28 ran the enable
assertion, the collision marking and all 68 capture patterns on that layout.
Run 29 rebuilt releases 2.1 and 2.2 from a fresh clone and passed the
sign-off of both and the release run of ttm_chip_eco3.
Run 30 traced the 4,171 SDF entries that the timed pattern runs left
unapplied. The SRAMs' 4,096 byte-mask checks are now applied, and the runs
fail on any unapplied entry outside a committed list.
Run 31 graded the 68 capture patterns for stuck-at faults (79.34% test
coverage on the first model). Run 32 added the top-up patterns and the
reviewed grade, which gives 90.96% with 300 top-up patterns against the
target of 95%.
Run 33 is release 2.3 from a fresh clone: both sign-off runs passed, and
every own check passed but the injection check of the grade.
Run 34 is release 2.4, the ECO on release 2.2's routed database that mends
the epoch rule and STATUS bit 12 (ttm_chip_eco4). Its first row is the first
layout, timed and checked for goals alone, whose 16 rerouted nets missed the
goal of 14, and its second the record run of the final layout. Run 35 is
release 2.4 from a fresh clone: both sign-off runs passed, and every own
check passed but the injection check of the grade.
Run 36 spaces the macros of each row 1.92 um apart, since abutted SRAMs
broke M3.a, M3.b and M1.b, and its row gives the slack check of the new
base layout. Run 37 is release 2.5 from a fresh clone.
