.. ============================================================================
.. 16_pattern_mbist_step.rst : unknown SRAM bits of the capture patterns
.. ============================================================================

====================================
Run 16: Capture Patterns After MBIST
====================================

On release 1.1 the capture patterns masked 1,099 bits that unload unknown
in the reference run, against 288 on release 1.0, and the cause had not
been traced (review finding C8). The runs below were made on release 1.1's
routed netlist against the placed netlist with the same BIST select gate,
with a monitor of the twelve macros' pins added as a second top in the
simulator.

1 Cause
-------

The kit's SRAM models start with every word and both read outputs unknown.
In shift the macros run on their functional ports, and at a clk_core capture
a read register takes the macro's output when its read_pending flop was
loaded with 1. Every masked bit is such a read register of a clk_core macro
in a clk_core pattern (193 flops). The table gives the count per macro and
cause.

============== ======== ================= ================ =======
Macro          Port B   Port A, word      Port A, word     Total
                        never written     partly unknown
============== ======== ================= ================ =======
work_bank3     352      0                 1                353
work_bank2     288      0                 2                290
work_bank1     160      32                0                192
work_bank0     128      0                 7                135
code_bank0     0        96                0                96
twiddle_bank1  0        32                0                32
frame1_bank1   0        0                 1                1
Total          928      160               11               1,099
============== ======== ================= ================ =======

Port B of the work banks is read only by MBIST, so with BIST_EN held low in
test mode its output keeps the model's unknown start value for the whole
run, and the 29 captures that select it unload 32 unknown bits each. Port A
reads of words that no shift wrote give the next 160. The last 11 come from
words written with unknown bits, after an unknown read register shifted
through flops that drive SRAM data and address pins. On release 1.0 the
shifting bist_en flop put the macros on their BIST ports for part of each
shift, and their 4,196 BIST reads of each port B left its output known, so
the rise is 896 bits on port B less 85 on port A.

2 Step Adopted
--------------

MBIST leaves every word of the frame, code and work banks at 0, the
twiddle tables rebuilt and every read output at 0. The pattern protocol now
starts with an MBIST run in the mission mode through the TAP, which must
read MBIST_STATUS 0x000000000003, before test_mode rises (integration notes,
section 7.3). The design does not change. A reset with the twiddle build and
no MBIST left 1,067 bits unknown, so MBIST is what makes the words known.

=================================== ===================== =====================
Run, release 1.1                    Without the step      With the step
=================================== ===================== =====================
Reference, bits masked              1,099                 0
Zero delay, 68 patterns             641,365 compared,     642,464 compared,
                                    0 miscompares         0 miscompares
D of u_mixer/acc[0] stuck at 0      caught, 14            caught, 14
SCAN_CFG selecting the other domain caught, 145,659       caught, 143,964
Slow and fast SDF, 36 patterns      339,479 compared,     340,128 compared,
                                    0 miscompares         0 miscompares
Slow and fast SDF, all 68           not run               642,464 compared,
                                                          0 miscompares, 1,557 s
=================================== ===================== =====================

The mask limit is now 0, so any unknown bit fails the reference. The judge
fails a run whose log holds no passing MBIST_STATUS, seen on the reference
of the earlier protocol. A stuck bit planted in code_bank1 (word 90, bit 7)
stopped the bench with MBIST_STATUS 0x000000801695.

The first timed runs with the step ran clk_adc at 50 ns from time 0 in
MBIST. The phase of the two clocks drifted, and the sample FIFO's write
pointer synchronizers failed their setup checks (60 at the slow corner, 22
at the fast one), with 4 more at the slow corner on flops held in reset. The
testbench now runs clk_adc at exactly six clk_core periods (49.998 ns),
4.166 ns after clk_core, from 100 ns after reset.

3 Limits
--------

Port B's read output is never read after MBIST, so the 29 captures that
select it take 0 and the patterns do not test that output. MBIST covers it.
The expected responses hold only on a tester that runs the same MBIST step
first. The SRAM model ignores a write at an unknown address, which is
optimistic, and no such write is left with the step.
