.. ============================================================================
.. 24_all_patterns_timed.rst : all capture patterns with SDF on release 2.0
.. ============================================================================

===============================================
Run 24: All Capture Patterns Timed, Release 2.0
===============================================

The release runs time 36 of the 68 capture patterns with SDF, and all 68
had last been timed on release 1.1 (run 16). Run 24 timed all 68 on release
2.0's routed netlist at the slow and fast corners, against the zero-delay
reference of the placed netlist::

   make sim-patterns-timed PATTERN_TIMED_SELECT= PATTERN_TIMED_LIMIT=10000 \
     PATTERN_DIR=build/netsim/patterns_all

Both corners ran to the end with no timing-check violation, in 1,759 s
side by side, and both failed in one pattern:

.. code-block:: text

   68 patterns, 642464 bits compared, 0 masked
   FAIL build/netsim/patterns_all/slow: 17 miscompares in 1 of 68 patterns:
   pattern 12 (core capture) chain 6 bit 98 (u_core/work_bank3/rdata[0]$_DFFE_PN0P_, clk_core): expected 1, unloaded 0
   FAIL build/netsim/patterns_all/fast: 17 miscompares in 1 of 68 patterns:

Every miscompare is a bit of work_bank3's read register in pattern 12, and
the fast corner gives the same bits as the slow one, so the cause is not a
path delay. Pattern 12 was run alone with a monitor of the macro's pins
(24 miscompares, all in the same register). At the last shift edge of its
load, port A reads word 0xB9 of work_bank3 while port B writes 0x4BA8C146 to
the same word. The kit's model returns the old word when both ports see the
edge at once, as in the zero-delay reference, and the new word when the
SDF brings port B's clock pin a few picoseconds earlier, as in both timed
runs. The capture then loads that output into the read register. A read of
a word that the other port writes at the same edge returns undefined data
in the macro, so the expected response of these bits is not valid on a
tester either.

The shift moves random data through the flops that drive the work banks'
address, data and enable pins, so such a collision can fall in any load.
The mission mode does not produce them: the access monitor now counts
same-word reads and writes of each work bank, and the workload run
(``make access-count``) counted none on any of the four banks.

The patterns and the judge are left as they are, and pattern 12 stays a
listed miss. A fix belongs to the pattern generation, which must mark a
read register that captures a colliding word as unknown, or to a later
design that holds the macros' enables low in shift. The other 67 patterns
passed at both corners, the 36 of the release runs among them. No monitor
counted collisions in their loads, so a collision whose word the capture
does not read may remain in them.
