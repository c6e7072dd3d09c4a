.. ============================================================================
.. 28_enable_and_patterns.rst : enable assertion and all patterns
.. ============================================================================

=============================================
Run 28: Enable Assertion and All Patterns
=============================================

The netlist benches of release 2.2 were run on the final layout of run 27
(build/eco3), in the dev build, with seed 1. Each figure below comes from
these runs.

1 Enable Assertion
------------------

The scan-shift and capture-pattern benches check that no SRAM memory enable
is high or unknown at its clock edge while test_mode and scan_en are 1, and
fail unless the check finds all 16 enable pins. The scan bench ran on three
netlists.

=================================== ====================================== ========
Netlist                             MEN check                              Result
=================================== ====================================== ========
Release 2.1, routed                 16 pins, 19,968 edges in shift, 13,856 fails, as
(``sim-enable-hold-release``)       violations (6,064 high, 7,792 unknown) required
Release 2.2, routed (``sim-final``) 16 pins, 19,968 edges, 0 violations    passes
Release 2.2 with every enable pin   16 pins, 19,968 edges, 13,856          fails, as
back on its request net             violations                             required
(``sim-enable-hold-fault``)
=================================== ====================================== ========

The first violation of both failing runs is the same edge:

.. code-block:: text

   MEN high in shift: u_core/work_bank2/u_macro/A_MEN is 1 at the A_CLK edge at 1140.000 ns
   MEN check: 16 pins watched, 19968 clock edges in shift, 13856 violations (6064 high, 7792 unknown)

The capture-pattern runs of release 2.2 watched 1,303,808 enable edges in
shift with no violation, and the BIST_EN check saw no move.

2 Collision Marking
-------------------

The reference run forces a two-port bank's port A output unknown from an
edge at which port A reads the word that port B writes until the port's
next read. The constructed set of tests/cases/collision_patterns loads
work_bank2's request and address flops so that both ports use word 0x5a at
the capture of pattern 1, and pattern 2 captures the bank's read register.

.. code-block:: text

   4 patterns, 32 bits masked as unknown in the reference
   masked bits as expected: the 32 flops u_core/work_bank2/rdata[... in pattern 2
   PASS reference (collision)
   caught as intended (collision_missed): no collision counted, 0 of the 32 flops u_core/work_bank2/rdata[... masked in pattern 2, 0 other bits masked

The planted set writes word 0x5b instead, so nothing collides, and the same
judge fails on it. The 68 patterns of the production set count no collision
at a capture edge in the reference or in any run of the routed netlist, so
their mask limit stays at 0.

3 Capture Patterns
------------------

The reference is the placed netlist with the hold written in. All 68
patterns ran on the routed netlist at zero delay and with SDF at both
corners, with the kit's own SRAM limits. The two timed runs took 1,401 s
side by side.

====================================== =========================== ===========================
Run                                    Release 2.0 (run 24)        Release 2.2 (this run)
====================================== =========================== ===========================
Zero delay, 68 patterns                642,464 bits, 0 miscompares 642,464 bits, 0 miscompares
Slow SDF, 68 patterns                  pattern 12 fails (17 bits)  642,464 bits, 0 miscompares,
                                                                   0 timing check violations
Fast SDF, 68 patterns                  pattern 12 fails (17 bits)  as at the slow corner
Bits masked                            0                           0
Collisions at capture edges            not counted                 0
Stuck-at on u_mixer/acc[0]             caught, 19 miscompares      caught, 19 miscompares
SCAN_CFG on the other domain           caught, 133,874             caught, 134,096
                                       miscompares                 miscompares
====================================== =========================== ===========================

The checker of the timed runs reported, at each corner, 70,940 of 70,940
cells, 260,903 of 260,904 paths and 168,119 of 172,215 timing checks of the
SDF applied. The simulator warned that 4,171 SDF entries were not applied,
which were not traced further here.

4 Other Benches of the Final Netlist
------------------------------------

``make sim-final`` passed on release 2.2's routed netlist: the reset bench
and its planted unknown output, the reset from two random starts, MBIST in
5,144 cycles with both injected faults reported at their macro and address,
and the scan shift through all eight chains with both length faults caught.
The BIST select fault (``sim-bist-select-fault``) was caught at its first
move. ``make unit`` passed on every unit bench, and ``make unit-mutants``
killed all eight mutants, the three of the hold among them.

5 Timing of the Enables, Shift Power and IR Drop
------------------------------------------------

``make enable-timing`` timed the 16 enable pins on the views' parasitics.
The worst setup slack is +3.999 ns (capture and func, slow) and the worst
hold slack +0.152 ns (fast), both on paths from the request flops. The
scan_en path, which only shift times, has +17.368 ns of setup at the slow
corner and +1.117 ns of hold at the fast one, so it needs 6.6 ns of the
24 ns that the scan protocol gives scan_en's fall.

``make ir-modes`` and ``make pad-currents`` read the record run's report.
Shift takes 51.64 mW against release 2.1's 57.32 mW (run 26), a grid load of
40.34 mW against 46.02 mW, and the drop falls to 3.06 mV (0.255%) on VDD and
3.21 mV (0.267%) on VSS. The workload and MBIST rows and the current of
every supply pad equal release 2.1's within 0.01 mA and 0.01 mV. Every one
of these figures rests on the typical Liberty and is an estimate.

Not run here: the timed runs on release 2.1, whose netlist is release 2.0's
and whose result is run 24's.
