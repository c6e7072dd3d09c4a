.. ============================================================================
.. 01_first_synthesis.rst : first full synthesis and the channel count
.. ============================================================================

====================================
Run 01: First Synthesis
====================================

The first synthesis of the complete RTL, with CHANNELS = 3, was run at the
slow corner against the 8.333 ns clock (registers kept one to one, ideal
clocks, wires estimated by fan-out). The count per unit is below, with
buffers and ties left out. Logic includes the registers.

======================= ======== ========== ============
Unit                    Logic    Registers  Area (um2)
======================= ======== ========== ============
u_tracking (3 channels) 21,220   4,039      359,323
u_acquisition           19,266   2,337      276,677
u_capture               5,506    1,092      94,681
u_timestamp             4,569    1,216      89,384
u_host                  4,281    1,003      78,079
12 SRAM wrappers        3,131    796        60,693
u_sample_fifo           810      277        18,005
u_tap, u_mbist          996      210        17,748
other units and glue    781      138        10,895
Total                   60,505   11,086     1,005,732
======================= ======== ========== ============

The worst path (-6.7 ns) ran through the tracking sequencer's divider, which
then took several quotient bits in one cycle. It was split into single-bit
steps before the next run.

The plan estimated about 33,000 cells. CHANNELS is the sizing parameter, and
the tracking unit alone measured 17,700 cells with 2 channels, 23,100 with 3
and 28,300 with 4. CHANNELS = 2 comes nearest to the estimate (about 55,000
cells), so it was chosen. The workload then tracks the station's own loopback
and one remote station. The count stays far above the estimate because every
IHP register has a reset pin and every enable register costs a multiplexer.
Clock gates on groups of registers in the timestamp FIFO then took that unit
from 4,775 to 2,497 cells.
