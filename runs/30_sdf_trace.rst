.. ============================================================================
.. 30_sdf_trace.rst : unapplied SDF entries of the timed pattern runs
.. ============================================================================

=================================================
Run 30: Unapplied SDF Entries of the Timed Runs
=================================================

The timed capture-pattern runs of release 2.2 (runs 28 and 29) annotate the
routed netlist of build/eco3 with the SDF of each corner. At both corners
the simulator warned that 4,171 entries were not applied, and these had not
been traced, so "0 timing check violations" did not say which SRAM and flop
pins were checked. Run 30 traced every unapplied entry, made the simulator
apply the largest class, and made the timed runs fail on any unapplied
entry outside a committed list. It changes no design file. The judge as
changed gives for the slow run of release 2.2:

.. code-block:: text

   SDF .../build/netsim/patterns/sdf/ttm_chip_slow.sdf (slow): 70940 of 70940 cells,
   260903 of 260904 paths, 176560 of 176649 interconnects, 168119 of 172215 timing checks applied
     kind        left  listed
     path           1       1
     unresolved    74      74
     port          15      15
     check       4096       0
   FAIL slow: 4096 timing checks not applied, 0 listed and 0 planted

1 Cause
-------

The simulator names no unapplied entry. Its summary gives a count for each
kind, and its warning is the sum of the unapplied paths, the unresolved
interconnects and the unapplied checks (1 + 74 + 4,096 = 4,171). A further
15 interconnects are neither applied nor unresolved, and the warning leaves
them out. Each class below was found by annotating the routed netlist with a
copy of the SDF from which one candidate class was removed, which takes
under a second, until the simulator applied every remaining entry. The
classes are the same at both corners.

=================== =============== ====== ================================================
Class               Kind            Count  Entries
=================== =============== ====== ================================================
Byte-mask checks    timing check    4,096  setup and hold of A_BM, A_BIST_BM, B_BM and
                                           B_BIST_BM on all 12 SRAMs (256 on each
                                           single-port and 512 on each two-port macro)
Bond pad wires      unresolved      54     the 39 input ports and the 15 output pads to
                                           their IO_BOND_* bond pads
Antenna wires       unresolved      20     14 pad outputs, 3 gates, a flop and two DOUT
                                           bits of twiddle_bank1 to ANTENNA_* diodes
Output port wires   not counted     15     the 15 output pads to the chip's own ports
tdo enable path     path            1      c2p_en to pad of pad_tdo/u_cell
=================== =============== ====== ================================================

The Liberty of every SRAM gives its byte-mask checks the condition of a
write in the ``when`` statement, as the kit's model does, but writes the
condition of any access (A_RW_ACCESS) as the ``sdf_cond``. The simulator
annotates a check only where the conditions agree, so all 4,096 kept the
model's 1 ns. The mask bits are tied high, so no check could have fired.
The bond pads and antenna diodes are in the DEF but not in the netlist, and
the wires to them have no sink to annotate. The output port wires are all
zero, and the simulator drops port wires while every one of them is zero,
even where it is told to apply them. The kit's tri-state pad model times
c2p alone.

Two more figures of the summary are not SDF entries. Sixteen model path
rows keep their own delay of 1 ns, the rows from A_BIST_CLK and B_BIST_CLK
to DOUT of the 12 SRAMs, for which the Liberty has no arc. At the slow
corner the simulator finds no solution for 12 negative-limit windows, one
per SRAM. With only the port A checks of the functional side left in a
copy, removing the address checks took the count from 12 to 0. On
code_bank0's A_ADDR[0] the rising edge must lie 0.68 to 0.79 ns after the
clock and the falling edge 0.55 to 0.65 ns after it, so no single delay of
the pin meets both. At the fast corner the windows overlap.

2 Fix
-----

``patterns.py fit-sdf`` gives the byte-mask checks the write condition of
their own ``when`` statements, after which all 172,215 checks are applied.
The other classes cannot be applied without a netlist or a model other
than the release's and the kit's. They are listed with their reasons in
Netlist Simulations, section 3.5, and ``tests/netlist/sdf_unapplied.txt``
gives each class with its count at each corner.

``pattern_timing.py`` now reads every figure of the summary and the warning,
counts each listed class and the totals of paths, interconnects and checks
in the SDF that the log names, and fails where any kind or class differs
from the list, or where a figure or the list cannot be read. The SDF as
written stays beside the fitted one, so that ``make sim-patterns-sdf-fault``
can fit a copy with two planted faults: the setup limit of work_bank0's
B_DIN[0] raised to 100 ns, and the two setup checks of its B_BM[0] left on
the Liberty's condition.

3 Before and After
------------------

The table below compares the runs of release 2.2 in build/netsim/patterns
with those of this run in /var/cache/ttm/sdf/patterns. A figure holds at
both corners unless two are given (slow, fast).

================================== ======================== ========================
Figure                             Before                   After
================================== ======================== ========================
Paths applied                      260,903 of 260,904       260,903 of 260,904
Interconnects applied              176,560 of 176,649       176,560 of 176,649
Timing checks applied              168,119 of 172,215       172,215 of 172,215
Entries in the warning             4,171                    75
Delayed nets of negative limits    38,712, 38,374           39,443, 38,528
Infeasible windows                 12, 0                    12, 0
Timing judge as changed            fails: 4,096 timing      passes
                                   checks not applied, 0
                                   listed
================================== ======================== ========================

The judge before the change checked only that every cell was matched, so
it passed the runs before.

All 68 patterns then ran with the fitted SDF at both corners, side by side
on two threads each, in 1,297 s, against a zero-delay reference of the
placed netlist with the hold (PATTERN_DIR /var/cache/ttm/sdf/patterns,
NETSIM_DIR /var/cache/ttm/sdf/netsim for the reference netlist). The
results are given below.

================================== ============================================
Run                                Result
================================== ============================================
Reference, 68 patterns             MBIST_STATUS 0x000000000003, 0 bits masked,
                                   0 same-word reads and writes
Slow SDF, 68 patterns              642,464 bits compared, 0 miscompares, 0
                                   timing check violations, every unapplied
                                   entry listed
Fast SDF, 68 patterns              as at the slow corner
Planted faults, patterns 0 to 3,   1 setup violation of 100 ns at work_bank0's
both corners                       B_DIN[0] and 2 unlisted timing checks at
                                   each corner, caught as intended
Planted faults, patterns 0 and 1   no violation, so the target fails
(``SDF_FAULT_SELECT=0-1``)
================================== ============================================

The planted faults ran on patterns 0 to 3 at both corners in
/var/cache/ttm/sdf/patterns/sdf_fault_slow and sdf_fault_fast (98 s for the
make target), and the judge reported them as intended:

.. code-block:: text

   SDF .../sdf/ttm_chip_slow_fault.sdf (slow): 70940 of 70940 cells, 260903 of 260904 paths,
   176560 of 176649 interconnects, 172213 of 172215 timing checks applied
     check          2       0
         1       21970  RM_IHPSG13_2P_256x32_c2_bm_bist   $setup   u_core/work_bank0/u_macro
   every violation is a setup violation of 100000 ps at u_core/work_bank0/u_macro/B_DIN[0]
   caught as intended (sdf_fault_slow)

The violation's reference edge lies at 334,690.2 ns (slow) and 334,675.4 ns
(fast), the capture edge of pattern 2 with the clock tree's delay, and its
data event 78 to 79 ns earlier, at the last shift edge. A zero-delay run of
patterns 0 to 16 with a monitor of the four work banks had shown work_bank0
writing at the captures of patterns 1 and 2, with B_DIN[0] last moved 200 ns
and 80 ns before them. The same judge fails the run without the expected
faults (2 timing checks not applied and 1 violation). It failed a run
stopped just after the annotation, whose SDF held one more path on
pad_irq/u_cell than the pad model has (2 paths not applied, 1 listed). It
also failed on a changed count in the list, a class missing from it, a
line it could not read, a missing list, a log without the summary, a
missing SDF, and a warning that differed from the summary.

4 Not Checked
-------------

The simulator gives counts, not entries, so each run checks that the kinds
add up and that each class holds its count in the SDF. That these are the
very entries left out was shown once, by the removal runs above. How the
simulator places the 12 infeasible address checks at the slow corner was
not traced. The BIST reads of the MBIST step take 1 ns from the clock to
DOUT instead of 5.0 to 6.5 ns at the slow corner, so the timed MBIST step
is optimistic on those paths, and tdo's enable path is not timed. The
timing report names no pin, so the planted violation is known by its limit
alone. The timed top-up runs, which use the same judge, the zero-delay
runs and the collision runs were not run here.
