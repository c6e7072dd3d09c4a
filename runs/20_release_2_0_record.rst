.. ============================================================================
.. 20_release_2_0_record.rst : record run of release 2.0
.. ============================================================================

=================================
Run 20: Record Run of Release 2.0
=================================

``make signoff SIGNOFF_ARGS=--record`` ran on the layout of commit 1cb1ff3
(the flow settings of commit 55996ba, identical to run 19b: same final DEF
and netlist). The sign-off command gave SIGNOFF PASS for ttm_chip, 29 checks
passed and five not applicable, and wrote 15 figures to runs/signoff.csv.
Its goals held: power_mw 60.16 against at most 74.9, the outline, frame and
MBIST cycles. Every own check passed except the IR table's planted fault,
which is covered below. The summary lines are in
runs/reports/signoff_run20.txt.

1 The IR fault
==============

The IR table's fault left out the TopMetal2 VDD straps of the west, north
and south edges, so that the ring took VDD from the east pad alone. On
release 1.2 that drove MBIST to 1.867%. On release 2.0 MBIST draws 63.2 mW
and the same fault gave 1.492%, within the 1.6% limit, so
``make ir-modes-fault`` failed for a check that no longer saw its fault:

.. code-block:: text

   mbist  mbist_tb, March C-   2.000  63.23  63.20 VDD  17.90  1.492  1.6  pass
   IR table missed the straps left out

The fault now also leaves out the TopMetal2 VDD stripes over the north half
of the core (62 shapes in all), which then draws through TopMetal1 alone. The
table reports 20.40 mV (1.700%) and fails for it, as it must (tools/ir.mk,
commit 8d7773f). The real grid's figures are in section 2.

2 Release 1.2 against release 2.0
=================================

The table gives release 1.2 (run 17's release folder) against release 2.0
(this run). Power figures are the sign-off's, at the typical corner on the
workload run, and rest on the kit's typical Liberty, so they are estimates.

================================== ======================== ========================
Figure                             Release 1.2              Release 2.0
================================== ======================== ========================
Workload power                     83.29 mW                 60.16 mW (-27.8%)
Clock network                      17.64 mW                 8.17 mW
Registers                          28.98 mW                 16.09 mW
Logic                              10.96 mW                 10.46 mW
SRAM macros                        25.56 mW                 25.29 mW
Pads                               0.15 mW                  0.15 mW
Internal, switching, leakage       66.00, 17.28, 0.02 mW    46.26, 13.89, 0.02 mW
Workload energy (4.218 ms)         351.4 uJ                 253.8 uJ
SRAM accesses per frame            189,440 reads, 72,704    the same in every macro
                                   writes                   and port
clk_core tree                      1,921 buffers, 76 gates  3,338 buffers, 113 gates
clk_core insertion, slow           3.598 to 3.869 ns        3.616 to 3.891 ns
clk_core skew, slow / fast         0.271 / 0.151 ns         0.275 / 0.166 ns
Setup WNS, slow / typical / fast   +0.052 / +1.922 /        +0.050 / +1.919 /
(every mode)                       +2.821 ns                +2.821 ns
Hold WNS, slow / typical / fast    +0.228 / +0.132 /        +0.091 / +0.091 /
(every mode)                       +0.058 ns                +0.078 ns
IR drop, workload VDD / VSS        0.525% / 0.552%          0.389% / 0.428%
IR drop, shift VDD / VSS           0.287% / 0.302%          0.276% / 0.301%
IR drop, MBIST VDD / VSS           0.531% / 0.573%          0.414% / 0.458%
Supply pad current, largest        17.18 mA (pad_vdd_w0)    12.85 mA (pad_vdd_n0)
West and east pads' share          44% VDD, 46% VSS         43% VDD, 45% VSS
Cells, synthesized / placed        54,661 / 68,519          55,302 / 72,071
Cell area (sign-off)               1,190,083 um2            1,204,372 um2
Starting utilization (L core)      52.0% (run 03)           52.2%
Frame cycles, MBIST cycles (RTL)   21,880, 5,172            21,880, 5,172
MBIST cycles, routed netlist       5,144                    5,144
Coverage, lines and branches       98.7%, 97.0%             98.7%, 97.0%
Mutants, all and control           96.7%, 80%               90.0%, 90.0%
Chain lengths                      1,180 to 1,181           1,180 to 1,181
Longest scan hop                   191.2 um                 188.2 um
DRC, LVS                           0 markers, clean         0 markers, clean
================================== ======================== ========================

Both workload runs make the same macro accesses: the access monitor gave the
same table on release 2.0's RTL as on release 1.2's
(runs/reports/access_run20.txt and access_run18.txt). The power therefore
fell in the clocks and registers, as the breakdown predicted. The unit
figures below are from ``flow/power_breakdown.py`` on both runs
(runs/reports/power_breakdown_run18.txt and _run20.txt).

========================== =========== ===========
Unit                       1.2 (mW)    2.0 (mW)
========================== =========== ===========
Butterfly lanes (2)        12.80       12.14
Bank router                6.23        4.73
Peak finder                2.33        0.48
Frame router               1.34        0.68
FFT sequencer              1.15        0.96
Twiddle initializer        0.97        0.16
Acquisition, other         2.87        0.35
Half-band filter           5.41        2.37
Mixer                      2.31        2.20
Capture writer, other      1.12        0.61
ADC receiver, sample FIFO  0.66        0.60
Tracking channels (2)      4.21        3.88
Tracking sequencer, other  1.11        1.05
Timestamps                 0.40        0.35
Host interface and SPI     6.36        0.81
PPS and transmit           0.35        0.33
TAP and MBIST              0.23        0.11
SRAM wrappers (12)         7.48        2.70
SRAM macros (12)           25.68       25.39
========================== =========== ===========

The worst setup end is still tdo's output budget, at +0.050 ns against
+0.052 ns, and the worst internal end is an SRAM read register at +0.604 ns
(+0.629 ns before). Hold at the slow corner fell from +0.228 to +0.091 ns,
at a twiddle bank's data pin from the bank router's table write data, which
the hold ECO left above its margin. The 113 gates and the buf_2 leaves left
the clock tree's skew 4 ps from where it was.

3 Own checks
============

Every own check of ``make signoff`` ran on release 2.0's final netlist and
layout. The fill check and its planted faults passed. The chains hold 9,443
flops. The reset runs from unknown and from two random states gave known
outputs, and the planted unknown irq was caught. MBIST passed in 5,144 cycles
and reported both injected stuck bits with macro and address. Every chain
shifted, and no BIST_EN pin moved while test_mode was 1. The gate bypassed
(``sim-bist-select-fault``) made frame0_bank0's A_BIST_EN move at 32.54 us,
caught. The 68 capture patterns passed at zero delay, and 36 of them with
SDF at slow and fast (340,128 bits compared, 0 masked, 0 timing-check
violations), with the stuck-at and swapped-domain faults caught. The clock
report and its planted skew limit passed.

4 Mutants
=========

The sign-off drew 30 mutants over all modules and 20 in control logic, and
five survived: three of the 30 and two of the 20, within the bars (26 of 30
and 14 of 20 caught). Three lie in logic that release 2.0 moved behind its
gates, and a unit testbench kills each of them (a mutated copy of the file,
built with its unit bench):

===================================================== ==================================
Survivor                                              Killed by
===================================================== ==================================
code_bank0 fail_bits[8] stuck at 1 (ttm_sram_1p)      mbist unit bench, status bits
work_bank2 'bist_check && !fail' stuck at 0           mbist unit bench, failing macro
(ttm_sram_2p)
active_tag[24] stuck at 1 on a frame accept           acquisition unit bench, result tag
(acquisition)
===================================================== ==================================

The chip testbench injects no SRAM fault and its frame tags never reach bit
24, and the testbench is locked, so these stay survivors of the sign-off's
draw. The other two lie in logic that release 2.0 did not touch: the tracking
channel gate's enable stuck at 1, which changes power alone, and the mixer's
start inverted for the NCO word, which the workload's NCO word of zero hides.

5 Not covered
=============

The kit's extra DRC rules are not part of this run (ttm_chip.toml sets
extra_rules off, as every release run does); they run once in their own
configuration. The power figures rest on a zero-delay activity and the
typical Liberty.
