.. ============================================================================
.. 19_clock_gating_and_tree.rst : first layouts of release 2.0
.. ============================================================================

==================================================
Run 19: Clock Gating and Leaf Buffers, Release 2.0
==================================================

Release 2.0's first layout (19a) took the RTL of commit 8b8e111, with the
clock gating plan of specification section 2.3, the BIST select gate of
release 1.1 in ttm_core and the supply straps of release 1.2 drawn after the
power grid. The flow was release 1.2's in every other setting. The locked
chip testbench passed all twelve runs on that RTL before the layout (frame
21,880 and MBIST 5,172 cycles, as on release 1.2), and the fourteen unit
benches passed with their new gate-edge counts. The sign-off's power check on
19a's filled layout (``--only power``) gave 61.16 mW against 83.29 mW, and
its slack, electrical and clocks checks passed.

Two variants then tried the leaf drivers of the clock trees, which run 18
found to be sg13g2_buf_8 at about 35 fF of load each. 19b asked the tree
builder for sg13g2_buf_2 at the leaves and 19c for sg13g2_buf_4, each in a
worktree of its own from the same commit. Their power checks are given below
with release 1.2's (run 17), each on its own filled layout.

================================ ========= ========= ========= =========
Figure                           1.2 (17)  19a       19b       19c
================================ ========= ========= ========= =========
Leaf driver                      buf_8     buf_8     buf_2     buf_4
Workload power (mW)              83.29     61.16     60.16     60.97
Clock network (mW)               17.64     9.08      8.17      8.89
Registers (mW)                   28.98     16.18     16.09     16.10
Logic (mW)                       10.96     10.45     10.46     10.53
SRAM macros (mW)                 25.56     25.30     25.29     25.30
clk_core tree buffers            1,921     2,037     3,338     2,281
clk_core leaf buffers (CTS)      1,345     1,391     2,179     1,604
clk_core latency at CTS (ns)     3.60-3.66 3.15-3.25 3.58-3.70 3.30-3.40
clk_core skew at CTS (ps)        64        97        128       98
================================ ========= ========= ========= =========

With buf_2 the tree builder keeps its slew aim by filling clusters with fewer sinks, so
19b has 1.6 times the leaf buffers of 19a, and the leaf change saves 1.0 mW
instead of the 5 mW that run 18 estimated for one buf_2 in place of each
buf_8. buf_4 leaves save 0.19 mW.

The gates took the clock network from 17.64 to 9.08 mW and the registers
from 28.98 to 16.18 mW. The host interface fell from 6.36 to 0.81 mW, the
SRAM wrappers from 7.48 to 2.70 mW, the half-band filter from 5.41 to
2.37 mW and the peak finder from 2.33 to 0.48 mW (19b, by
``flow/power_breakdown.py``). The macros changed by 0.27 mW, from the code
banks' write data, which no longer moves between writes.

19b was carried on through views and the clock-tree report. Its timing and
tree are given below against release 1.2.

====================================== ============== ==============
Figure                                 1.2 (run 17)   19b
====================================== ============== ==============
Setup WNS, slow (ns)                   +0.052         +0.050
Hold WNS, worst corner (ns)            +0.058         +0.078
clk_core insertion, slow (ns)          3.598-3.869    3.616-3.891
clk_core skew, slow / fast (ns)        0.271 / 0.151  0.275 / 0.166
clk_core largest slew, slow (ns)       0.289          0.339
====================================== ============== ==============

The leaf buffers of sg13g2_buf_2 were taken into the flow's settings
(flow/config.mk), since they save 1.0 mW with the skew still within its
0.300 ns limit. The skew margin is 25 ps, as thin as release 1.2's 29 ps.

Not run on the variants: the full sign-off, the IR table and the netlist
simulations, which the release's runs cover.
