.. ============================================================================
.. 06_first_signoff.rst : first whole sign-off run of the routed chip
.. ============================================================================

====================================
Run 06: First Sign-off Run
====================================

The sign-off command was run whole on the routed, sealed GDS of run 04 (no
metal fill), in every mode at the slow, typical and fast corners, with the
kit's extra DRC rules left out. It ended SIGNOFF FAIL with 24 checks passed.
The checks below failed.

================ ===============================================================
Check            Finding
================ ===============================================================
placement        six cells of the TDO group overhang the 40 um tdo_region
routing          each signal port has two TopMetal2 pins at its bond pad
                 (DRT-0302), above the Metal5 top layer
drc              116 markers, all of them density rules: no fill yet
electrical       the output pads' board loads were not listed as such
sdc              port budgets were counted from the registers' mean clock
                 arrival, while at pads they count from the clock pad's edge
record           no row in runs/signoff.csv yet
================ ===============================================================

These figures come from the run. Timing is on extracted parasitics.

======================== =================== =====================
Figure                   Measured            Limit
======================== =================== =====================
Setup slack              +0.539 ns           >= 0
Hold slack               +0.015 ns           >= 0
IR drop (VDD, VSS)       0.72% (8.6 mV)      <= 1.6%
Power, workload          78.8 mW             (figure only)
Line coverage            98.7%               >= 90%
Branch coverage          97.0%               >= 90%
Mutants caught           96.7% and 80.0%     >= 85% and 70%
Clock skew               0.598 ns            (figure only)
Placed cells             68,130              (figure only)
======================== =================== =====================

The port budgets were then counted from the clock pads' edges and the pads'
board loads listed. A run of slack, electrical and sdc alone on the same
layout then passed electrical and sdc, and showed what the mean-arrival
budgets had hidden: tdo misses its output budget by 0.761 ns, and inputs
with a 0 ns minimum miss hold by up to 0.352 ns (tdi) and, in shift, by up
to 1.285 ns (ADC and scan inputs). The layout had been repaired against the
old budgets, so these wait for the next layout run. The port pins and the
metal fill were written meanwhile (runs 05 and the fill stage), and have
not yet been through a whole sign-off run.

The project's own netlist simulations then ran on the routed netlist of the
same layout (make sim-netlist with NETLIST set to the final netlist). Reset
from X and from two random start states left no control output unknown,
MBIST passed in 5,144 cycles and reported both injected stuck bits with
their macro and address, and all eight chains shifted at their lengths.
Each planted fault of these checks was caught.
