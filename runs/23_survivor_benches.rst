.. ============================================================================
.. 23_survivor_benches.rst : unit benches for the surviving mutants
.. ============================================================================

==========================================
Run 23: Unit Benches for Surviving Mutants
==========================================

Five of the sign-off's mutants survived the locked chip testbench in the
record run of release 2.0 (run 20). Three lie in logic that the release moved
behind its clock gates, and were killed by hand on mutated copies in run 20.
The other two lie in logic that the release did not touch, and had only been
listed:

- the clock gate of tracking channel 0 with its enable stuck at 1, which
  changes no output, only the channel's clock activity;
- the mixer's step word loaded outside the start cycle (start inverted for
  word_freq), which changes the sample at which a new CAPTURE_NCO value
  takes effect, and which the workload's NCO word of zero hides.

Two checks were added to the unit benches. The tracking bench counts the
edges of each channel's gated clock, and requires edges while a channel runs
and none in 20 sample periods after every enable is cleared. A new mixer
bench (capture_mixer_tb) drives 3,000 words, 6 to 9 cycles apart, with a new
step word at a random cycle of every fourth gap, and compares each output
with the rotation formula of the specification (section 4.2). The word present
in a start cycle must set that word's phase step, as the ordering rule for
CAPTURE_NCO requires (Kilkeelo-TTM Interface, section 5). In this run, 100 of the step changes fell in
a start cycle.

``make unit-mutants`` (tests/unit/mutants.py) now builds each unit bench on
a copy of the RTL file with one of the five mutations, after the bench has
passed on the unchanged sources, and fails if any mutant passes:

================================ ============= =====================================================
Mutant                           Bench         First failing check
================================ ============= =====================================================
sram_1p_fail_bit_8               mbist         idle after reset (status bits)
sram_2p_check_enable             mbist         work_bank2 before frame1_bank0 (failing macro)
acquisition_tag_24               acquisition   frame 0: 1 result field differs
tracking_gate_enable             tracking      channel 0 clocked 460 times while idle
mixer_start                      capture_mixer word 36 differs from the formula
================================ ============= =====================================================

The script's summary line read "5 mutants, 5 killed, 0 survived, 0 errors"
(49 s). With the tracking mutation replaced by an edit that changes nothing,
it reported the mutant as SURVIVED and exited with 1. The mutated copies
change every instance of a module, where the sign-off mutated one instance,
so the two SRAM mutants are killed on every wrapper of their kind. The chip
testbench is locked, so the sign-off's own draw still counts these five as
survivors (26 of 30 and 14 of 20 caught, within its bars).
