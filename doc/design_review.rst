.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

=====================================
Kilkeelo-TTM Design Review
=====================================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below holds a failing case that was shown, the fix
now in the specification, and the test or run that covers it. Testbench runs
are named by their plusarg (``+test=name``), and layout runs by their number
in the run table.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
R1 Doppler       After the forward transform X[1] sits at  high   Product counts natural k and reads the frame   ``acq_bins``: bins -2..+2 at known lags; model
address          position 512 and X[2] at 256, so one             at rev(k) and the code at rev((k-d) mod 1024)  self-test
                 address offset scrambles every bin but 0
R2 Capture rate  clk_adc +50 ppm against clk_core -50 ppm  high   A word in at most 5 cycles, start when the     ``rate`` (clk_adc 1% fast), ``overrun`` (clk_core
                 at exactly 6 cycles a word loses words           FIFO is not empty; sticky overflow flag        5 x clk_adc)
R3 Epoch inside  A locked loop drives E-L to zero, so      high   Fraction from the code NCO phase, corrected by ``fraction``: epochs at n+0.25 and n+0.75
a sample         epochs at 1000.4 and 1000.9 stamp alike          the discriminator quotient
R4 Record pop    A low-word read of an empty FIFO, then a  medium Low-word read copies and pops into a 64-bit    ``records``: push between and on each read
                 push, joins halves of two records                read register with a valid bit
R5 ADC reset     Write side resets alone with both         high   Both sides and the decimator reset through     ``adc_reset``: each cycle of a transfer, clock
                 pointers at 5: the read side sees 11             their own synchronizers; read side empty until running and stopped
                 words in an 8-word FIFO                          the release is synchronized back
R6 MBIST start   BIST_EN flips under live accesses and can high   MBIST_RUN is a request: quiesce, idle cycle,   ``mbist_live``; assertion in each SRAM wrapper,
                 leave a twiddle word wrong                       BIST_EN; rerun twiddles, drop frames           active in every run and shown to fire on a stray
                                                                                                                 access by the MBIST unit testbench
R7 scan_en       Held by case analysis in every mode, it   medium Only test_mode is held in shift; scan_en timed flow constraints time scan_en against both clocks
                 is never timed                                   0/16 ns with its own buffer tree               through layout (run 04); shift-mode timing at
                                                                                                                 placement (run 03); sign-off constrained and slack
                                                                                                                 in shift time scan_en and pass for it (run 08)
R8 Capture       Two capture edges a few ns apart race on  medium SCAN_CFG selects one capture domain            ``tap``: SCAN_CFG reset, write and read-back;
domains          every crossing                                                                                  sign-off crossings in capture mode pass (run 08);
                                                                                                                 ``sim-patterns``: 68 patterns on the routed
                                                                                                                 netlist, each domain alone, with the other domain
                                                                                                                 set in SCAN_CFG as a planted fault (run 11)
R9 1PPS stamp    pps_in stamped against the FIFO output    medium pps_in synchronized in clk_adc and flagged on  ``pps``: edges at known word positions
                 carries the FIFO's varying transit time          the sample word
R10 Macro fit    North row spans the box and the west      high   Four R0/MX rows around two channels in a box   floorplan script and the landing floorplan check
                 column needs 1,924 um of 1,900                   2.00 mm wide (now 2.00 x 2.24 mm)
R11 West pads    19 signal and 6 supply pads on 24 sites   high   One IOVDD/IOVSS pair moves north; 23 pads      pad ring script; landing floorplan check of pad
                                                                  west, on 29 sites since the box grew           edges and order
R12 Bank buses   Metal5 is horizontal, so about 350 wires  high   Router in channel 2 narrows the traffic to     trial global route after placement (runs 02 and
                 had two gaps of 82 um to cross the rows          about 250 wires through aligned corridors      03), global route of run 04 (2 tracks of overflow)
R13 TDO budget   5 pF and the TAP's tree leave about -0.2  medium TDO registers beside the pad on their own      sign-off slack in every mode: -0.558 ns with the
                 ns                                               inverter from tck; 2 pF board load; pad as C1  30 mA pad (run 09), +0.052 ns after C1 (run 11)
R14 Rotated      Metal5 straps cannot join the Metal4 bars medium No macro is rotated                            landing checks: floorplan check of macro
macros           of an R90 macro                                                                                 orientations, placement check with a planted R90
                                                                                                                 macro and a planted unconnected supply pin;
                                                                                                                 sign-off grid and macros checks pass (run 08)
S1 Code delay    With two samples a chip the replica is    high   Interpolate each channel's input at the code   ``fraction`` (quarter-sample delays), tracking
within a sample  the same for every NCO phase inside a            NCO fraction before the correlators            unit test (delay swept below a sample), model
                 sample; the loop dithers and stamps are                                                         self-test
                 100 ns wrong
S2 Word position A transmit epoch on word 4n and on word   medium Records carry the word position as fraction    ``pps``, ``workload`` (transmit records), ``rate``
in records       4n+3 get the same count, 150 ns apart            (1/8 chip a word)
S3 Product scale Shifting the product by 2^-15 leaves a    high   Product shifted by 2^-7 with saturation        ``acq_bins`` low-SNR frame against a
                 peak of at most 32 LSB; at low SNR the                                                          floating-point correlation
                 lag is random
S4 Correlation   A frame 600 samples late and one 424      high   Second half of the segment is zero, only lags  ``acq_bins`` 600/424 case
alias            early peak at the same lag                       0..511 are searched, segment steps 256 chips
S5 Fraction sign A fraction of -0.01 chip stored unsigned  medium One formula, unsigned fraction with carry and  ``fraction`` carry and borrow cases
                 reads as 0.99 chip, 400 ns out                   borrow into the count
S6 Result mix    The host reads frame n's tag and frame    medium Results published together; a read of          ``acq_bins`` read across a publish
                 n+1's lag                                        RESULT_TAG_LO copies the whole set
================ ========================================= ====== ============================================== ==================================================

The landing checks are those of the project's test command.

2 Closure Findings
==================

The closure decisions after run 09 were reviewed in the same way. The table
gives each finding with its failing case, the fix and the run that covers
it.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C1 tdo pad       Run 09: 0.246 ns board driver, 0.840 ns   high   16 mA three-state pad, tdo on the site next to sign-off slack, tdo output budget at the slow
                 tck pad, 0.139 ns inverter, 0.393 ns             tck, inverter and registers at the pads, TAP   corner in every mode: +0.053 ns (run 10), +0.052
                 register and 3.690 ns for the 30 mA pad's        tree behind a buffer at the tck pad            ns (run 11)
                 disable arc into 2.35 pF: -0.558 ns
C2 TDO latch     A transparent-low latch takes about       high   Keep the inverter and registers                the same runs
                 0.60 ns gate to output, against 0.53 ns
                 for the inverter and register
C3 Empty notch   Window (1600,400)-(2400,1200) has 0.129   high   Floating fill in the notch, in the cell        sign-off drc with density on; ``check-fill``
and density      mm2 outside the 720 x 750 um notch,              ttm_notch_fill, as a stated departure from     fails on a planted wire, cell and fill touching a
                 below the 0.16 mm2 that 25% needs; run           "kept empty"; no design object on Metal1 to    wire in the notch (run 11)
                 09 had 9 density markers                         Metal4 there
C4 Notch fill    At the die's 75% to 82% fill the notch    high   A notch pattern of its own at about 30%        sign-off drc, minimum and maximum window rules
density          windows pass the 75% maximum (Metal2                                                            (run 11)
                 about 79%)
C5 Hold ECO      Run 09's ECO inserted 432 buffers for 11  medium Repair only the ends under the margin, on the  ECO log: 3 buffers and 2 resized cells for 4 ends
buffers          ends, and its nominal extraction read            sign-off's RC corners                          (run 10); sign-off hold at both corners (run 11)
                 fast hold 0.034 ns better than sign-off
C6 BIST_EN in    In shift the bist_en flop toggles, and    medium None yet: the kit's library has no check on    nothing: listed in the integration notes' known
shift            at code_bank1 it arrives 0.73 ns after           A_BIST_EN, and holding it in shift or masking  limits; the timed patterns pass only with the
                 the SRAM clock at the slow corner, inside        the SRAM read registers in patterns is a       model sampling at its clock pin (run 11)
                 the 0.79 to 0.89 ns hold window of the           design or test decision still open
                 address and data pins, so a read in that
                 cycle may be undefined
================ ========================================= ====== ============================================== ==================================================

3 Release 1.1
=============

Release 1.1 closes finding C6 by a functional ECO on the routed layout of
release 1.0. The table gives the fix and the tests that cover it.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C6 BIST_EN in    bist_en toggles in shift and reaches the  medium Every SRAM's BIST_EN pins take bist_en AND NOT Assertion in the shift and capture-pattern
shift            BIST_EN of two SRAMs inside the hold             test_mode through one sg13g2_nor2b_1 in front  simulations that no BIST_EN pin moves while
                 window of their address and data pins            of the BIST select tree (ECO of release 1.1).  test_mode is 1. It fails on release 1.0's routed
                 (section 2)                                      The bist_en flop stays on its chain.           netlist (``sim-bist-select-release``) and on
                                                                                                                 release 1.1's with the gate bypassed as a planted
                                                                                                                 fault (``sim-bist-select-fault``), and passes on
                                                                                                                 release 1.1's. Timed capture patterns at the slow
                                                                                                                 and fast corners with the kit's own SRAM setup
                                                                                                                 and hold limits. All passed in runs 13 and 14.
================ ========================================= ====== ============================================== ==================================================

4 Release 1.2
=============

The ECO of release 1.1 and its records were reviewed in the same way. Two
findings followed, and release 1.2 closes both. The table gives the fixes
and the runs that cover them.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C7 Unstrapped    Two VDD and two VSS pads each of the      medium Metal-only ECO: one 30 um strap from each of   IR drop per mode and net and current per pad
supply pads      north and south edges reach the core only        the eight pads to the ring of its net, on      before and after (run 15: workload 0.755% to
                 through the pad ring's bus. The west and         TopMetal2 for VDD and on TopMetal1 with        0.565%, MBIST 0.707% to 0.573%); the west-strap
                 east pads carried 66% of VDD's current,          TopVia2 cuts for VSS. No cell, signal wire or  fault now gives 0.825%, so the table's fault
                 and with the west VDD straps left out            shape below TopMetal1 changes. Own             leaves out the west, north and south VDD straps
                 MBIST rose to 1.87%, over the 1.6% limit         configuration ttm_chip_eco2 with a frozen      (1.867%, caught); frozen layout with base layers
                                                                  table and goals of zero                        and Metal1 to Metal5 held; DRC, LVS and timing
                                                                                                                 of every mode (runs 15 and 17)
C8 Unknown       The capture patterns masked 1,099 SRAM    low    MBIST runs to its end before the first         Pattern runs with the step: 0 bits masked against
pattern bits     read-register bits on release 1.1,               pattern (integration notes, section 7.3), so   1,099, mask limit 0, both planted faults caught,
                 against 288 on release 1.0, and their            every word and read output is known; the       all 68 patterns pass with SDF at both corners
                 cause was not known                              design does not change                         (run 16)
================ ========================================= ====== ============================================== ==================================================

5 Release 2.0
=============

Release 2.0 is a respin of the same chip that recovers workload power. Two
findings of the release 1.2 review start it. The table gives their fixes and
the runs that cover them.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C9 Workload      83.29 mW at 120 MHz (run 17). No run      medium Breakdown first (run 18), then the clock       Sign-off power with the goal power_mw at most
power never      split it between clock, registers, logic         gating plan of specification section 2.3 in    74.9 mW: 60.16 mW in the record and release
broken down      and macros, nor compared the macro               the RTL, and sg13g2_buf_2 leaf drivers in the  runs (runs 20 and 21); the breakdown repeated
                 accesses with what the algorithm needs           clock trees (run 19)                           on release 2.0 (run 20); the locked chip
                                                                                                                 testbench on the new RTL and netlists
C10 Kit extra    Every configuration sets extra_rules =    medium One sign-off DRC with the extra rules on the   The sign-off's job did not end (runs 22 and 25).
DRC rules never  false, and a release run of this size            release's final layout, in its own             make drc-windows, the extra-rule deck in 16
run              leaves them out                                  configuration, each marker fixed at its cause  windows, stands in: one marker on release 2.0
                                                                  or listed                                      (C15), none on release 2.1 (runs 25 and 26)
================ ========================================= ====== ============================================== ==================================================

The clock gating plan was read against the requirements and the
specification before the RTL changed, and its revised text once more with
the RTL. The findings below were made, and the plan and the RTL were fixed
before the first layout of the release.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C11 Capture      The sample word loads with v_valid and    high   Enable v_valid OR sample_valid, with           capture and capture-chain unit tests (count and
sample gate      the count one cycle later with                   sample_valid and datapath_alive on the         words), the gate-edge count in the capture unit
enable           sample_valid. Either one as the enable           ungated clock                                  test, chip testbench runs workload and adc_reset
                 stops the other, so SAMPLE_COUNT and
                 every record break
C12 Self-        Gated with their group, the twiddle       high   A register that loads in every cycle or clears acquisition unit test, chip testbench runs
clearing         initializer's done, the peak finder's            itself stays on the ungated clock (section     workload, mbist and mbist_live, MBIST in the
registers        pair_valid, code_load, result_valid and          2.3 lists them)                                netlist simulations
                 frame_req stick at 1: MBIST hangs in its
                 quiesce, RESULT_SUM is wrong in every bin
C13 Plan text    The frame router already loaded its data  low    Text corrected: the bank router's write data   None needed
                 only with a write; the read registers of         loads only with a write; the gates are chosen
                 the work and twiddle banks are not idle          by idle cycles; the half-band split and the
                 in 95% of cycles; x_odd, u_odd and               flags' reasons are stated
                 active were misnamed as every-cycle
                 registers
C14 Unit bench   Four unit benches lost the clock gate     medium The wrapper and its cell model added to their  make unit (every unit bench in Verilator)
file lists       wrapper and cell model from their file           file lists, and every unit bench made a make
                 lists and no longer built                        target
================ ========================================= ====== ============================================== ==================================================

Two findings were made after release 2.0, one by the kit's full DRC deck and
one by timing all 68 capture patterns. The table gives them with their fixes.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C15 Strap over   The VSS strap of pad_vss_n1 took in a     medium The strap takes the stripe in and gives up as  make drc-windows on release 2.1 (run 26), and
the slit rule    TopMetal1 stripe and was 32.3 um wide,           much width on its far side, 30 um in all,      the sign-off's drc, which caught the notch of
                 over the 30 um of Slt.c.TM1                      and the script stops on a wider strap          the first fix (run 25)
                                                                  (release 2.1)
C16 Same-word    At the last shift of pattern 12, port A   medium None in the design. Pattern 12 is a listed     All 68 patterns timed at both corners (run 24),
read and write   of work_bank3 reads the word that port B         miss, and the pattern generation must mark a   and the access monitor, which counts no
in shift         writes. The macro's output is undefined,         read register that captures a colliding word   same-word access in the workload
                 and the timed runs unload other bits than        as unknown
                 the reference
================ ========================================= ====== ============================================== ==================================================

6 Release 2.2
=============

Release 2.1 was read in its run records, configuration and README. Three
findings start release 2.2, a functional ECO on release 2.1's routed
database. The table gives their fixes and the runs that cover them.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C16 Same-word    At the last shift of pattern 12, port A   high   Every SRAM port's memory enable takes its      The enable assertion fails on release 2.1's
read and write   of work_bank3 reads the word that port B         request AND NOT (test_mode AND scan_en), so    routed netlist (13,856 of 19,968 edges) and on
in shift         writes. The macro's output is undefined,         no macro accesses at a shift edge (ECO of      the ECO's netlist with the hold bypassed, and
                 and the timed runs unload other bits than        release 2.2)                                   passes on the ECO's netlist; all 68 patterns
                 the reference                                                                                   timed at both corners (runs 28 and 29)
C17 Shift power  57.32 mW in shift at 25 MHz against       medium The same hold                                  Shift row of the IR table and current per pad
                 60.16 mW in the workload at 120 MHz,                                                            before and after (runs 26 and 27)
                 since every macro accesses at every
                 shift edge
C18 Timed        The release runs timed 36 of the 68       medium make signoff times all 68 patterns at both     The release run of 2.2 (run 29)
pattern subset   patterns, and the other 32 were timed            corners
                 once, on release 2.0 (run 24)
================ ========================================= ====== ============================================== ==================================================

The rule and its reason were written into the specification, the interface
description and the scan protocol before the patch, and read against the
requirements and the specification. The findings below were made, and each
was fixed before the ECO's first sign-off run. The reading found no fault in
MBIST, JTAG, reset in test mode, the clock gates, the read-pending flops or
the BIST select hold of release 1.1, and it confirmed the 24 ns limit on
scan_en's fall.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C19 Collision    With no read at a shift edge, a port A    medium The reference run forces the colliding bank's  sim-patterns-collision: one collision in
carried to a     output left undefined by a same-word             port A output unknown from the colliding edge  work_bank2, its 32 read-register bits masked in
later pattern    read and write at a capture edge holds           to its next read, so every bit that captures   the next pattern, and a planted set without a
                 through the following loads, and the next        it is masked, and the bench counts collisions  collision caught; the 68 patterns count none
                 clk_core capture of that read register           at every edge                                  (run 28)
                 takes it
C20 Hold gate    One sg13g2_nand2_1 cannot drive eight     medium Three sg13g2_nand2_2, one for each group of at The sign-off's electrical check of
drive            inputs across the macro rows within its          most eight pins in one channel, so no hold     ttm_chip_eco3 (run 27)
                 0.3 pF and 2.5 ns limits; the first              net leaves its channel
                 layout's single-port hold net was 3.4 mm
C21 No check     An ECO that missed one AND2 passes the    medium The enable assertion in the shift and pattern  sim-enable-hold-release and sim-enable-hold-fault
on an ungated    equivalence check (scan_en and test_mode         benches, and a fault that moves every enable   (run 28)
enable           at 0), the patterns and the chain                pin back onto its request net
                 simulation
C22 Pattern      The placed netlist, the reference of the  low    The reference is the placed netlist with the   sim-patterns-zero and the timed runs (runs 28 and
reference        expected responses, holds no hold gate,          hold written in by enable_gate.py              29)
                 so it reads at shift edges where the
                 ECO's netlist does not
C23 scan_en rise No limit said how early scan_en must      low    At least 24 ns before the first shift edge     Shift timing of ttm_chip_eco3 (run 27); the
                 rise after capture, while shift timing           after capture, in the specification, the       testbench gives 32 ns
                 assumes it changes 0 to 16 ns after an           interface and the scan protocol
                 edge
C24 Read output  The documents said a capture reads the    low    Reworded: the word of that port's last read    None needed
wording          word of the previous capture's access,
                 but a write leaves the output unchanged
================ ========================================= ====== ============================================== ==================================================

7 Release 2.3
=============

Release 2.2 was read in its run records, its pattern set and the timed runs'
logs. Three findings start release 2.3, which keeps release 2.2's layout and
grades and tops up its production pattern set. The table gives their fixes
and the runs that cover them.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C25 Unapplied    The timed runs applied 168,119 of 172,215 medium Every class traced; the 4,096 SRAM byte-mask   Run 30: all 172,215 checks applied at both
SDF entries      SDF timing checks and 260,903 of 260,904         checks take the write condition and are        corners, the judge fails on an unlisted entry, and
                 paths, and the 4,171 entries left out            applied, and the timed runs fail on any entry  a setup limit planted at work_bank0's B_DIN[0] is
                 were never traced                                outside a committed list                       caught at each corner
C26 Ungraded     The 68 pseudo-random capture patterns had high   The project's own fault simulator grades the   Runs 31 (first grade), 32 (top-up and the reviewed
pattern set      no fault grade, and some logic is seen by        set, a SAT test generator adds patterns, and   grade) and 33 (release); the coverage target is
                 no single capture                                an injection check holds the grade to the      missed (signoff/pending)
                                                                  netlist simulator
C27 README       The README was 25,589 characters, most of low    The README keeps the design, the targets and   README of release 2.3
length           them the history of earlier releases             the open points; the history moved to the
                                                                  release datasheet
================ ========================================= ====== ============================================== ==================================================

The fault model was read against the requirements, the scan protocol and
the routed netlist before the grade was used, by a reading that had no part
in writing it. Its findings are below, with the change that answers each and
the run that covers it.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C28 scan_en held pad_scan_en p2c stuck at 0 stops every    high   Only test_mode, rst_n, trst_n, the tie cells   Grade of run 32 (12,548 faults tied against 12,897
as a constant    shift, but with scan_en taken as a               and TAP values held through every TAP step     before); every UT fault is also simulated, and a
                 protocol constant it is tied (UT)                prove a fault untestable; scan_en and free     detection stops the grade
                                                                  data pads are free
C29 TAP held     scan_config[0] D stuck at 0 fails the     high   The TAP of every faulty machine is simulated   Run 32 (429 faults DR); injection checks of runs
still            read-back and makes every clk_adc pattern        through the bench's TAP steps; a read-back     32 and 33
                 capture clk_core, yet with tck stopped it        difference is detected (DR), and the captures
                 is blocked                                       take the faulty SCAN_CFG
C30 First stages pps_in p2c stuck at 1 reaches u_stage2    high   Each first stage takes its own D at the last   Run 32
held             through the first stage, which the model         shift edge in each machine
                 held at its fault-free value
C31 Six clk_core The root gate's GATE stuck at 1 lets      high   A fault that opens a held domain makes its     Run 32 (15 faults ND with this cause)
pulses           clk_core capture six times in a clk_adc          flops unknown in that pattern and is never UT
                 capture, where the model had no edge
C32 Proof on a   An unsatisfiable test generation on a     high   A proof counts only on a model that observes   Run 32 (8 proofs refused; the generator's new
narrow model     model that drops macro inputs and output         every flop, macro input, TAP flop, clock gate  proofs use the wide model)
                 pads calls observable faults UT (A_MEN of        and output pad, with every other input free
                 work_bank2 stuck at 0)
C33 Clock faults A transparent lockup latch and clock      medium A clock fault is DF only where it stops a scan Run 32 (24,562 clock faults DF against 24,580)
credited to the  leaves that reach only macros or a first         flop or holds a lockup latch opaque
flush            stage were called DF
C34 Redundant    Consensus terms of the stat multiplexers  medium DF only by simulation of the shift, with a     Run 32 (93 faults DF at stat against 76 by rule)
unload terms     were called DF                                   known difference at stat
C35 SCE stuck at SCE of a flop whose D equals its scan     medium SCE faults are graded by the shift simulation; The injection check of run 31's grade found the
0                input in shift, or is unknown there, was         both SCE faults of a flop with D and SCD on    case (accumulator[113]); runs 32 and 33
                 called DF                                        one net are UT
C36 Equivalence  The NAND and NOR rules merged faults of   medium Rules from each cell's truth table, listed in  Grade report of run 32
of inverted      nand2b and nor2b that differ                     every grade report
inputs
C37 Free data    Data pads other than the scan inputs      medium Those pads are free in every proof             Run 32
pads             would tie faults that another pad value
                 tests
C38 Reset from a The reset bypass stuck at 0 hands the     low    A fault that changes a flop at a shift edge    Run 32
scan flop        reset of 8,152 flops to a flop that moves        voids its capture credit unless the shift
                 in shift                                         shows it at stat
================ ========================================= ====== ============================================== ==================================================

8 Release 2.4
=============

Two functional defects of the RTL, each shown by a failing case on release
2.3, start release 2.4, a functional ECO on release 2.2's routed database.
The table gives their fixes and the tests that cover them.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C39 Epoch on a   CH_CODE_FREQ 0xF0000000 from chip 10      high   An epoch needs code_carry != 0, the advance    Tracking case ``stall``: 6 records, 8 on release
stall            (seed 0x155): half_chip reaches 2045 at          that brought the channel to P = 0              2.3's RTL; the old rule as a unit mutant; model
                 sample S + 2160 and stays there at S +           (eco/epoch_stall.patch; one OAI21 and one      test of one record at samples 2160 and 4343; the
                 2161, so two records come for one code           inverter in each channel)                      locked chip testbench on the RTL and both netlists
                 epoch and the loops take the second one's                                                       (run 34)
                 q
C40 Drop flag    A frame handed over and the writer        medium Bit 12 from mbist_hold AND ((writing AND       Frame writer testbench, pulses per hold: 1 with
                 waiting after an ADC interface reset: the        acq_enable) OR acq_busy)                       acquisition busy and the writer waiting, 0 with
                 run drops the frame and bit 12 stays             (eco/mbist_dropped.patch; one AO21)            acquisition disabled, 1 with the writer filling;
                 clear. With acquisition disabled a run                                                          the old rule as a unit mutant
                 sets it
================ ========================================= ====== ============================================== ==================================================

9 Release 2.5
=============

The kit's main DRC deck on release 2.4's filled GDS found Metal3 slivers
where two SRAMs abut, which neither sign-off run nor the DRC stand-in had
shown. Release 2.5 rebuilds the layout with the macros spaced and keeps
release 2.4's function. The table gives the findings, their fixes and the
checks that cover them.

================ ========================================= ====== ============================================== ==================================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ==================================================
C41 Abutted      Metal3 and NWell reach the SRAMs' side    high   Neighbours in a row 1.92 um apart              ``make check-floorplan`` (self-test with twiddle_bank0
macros           edges: M3.a and M3.b where a two-port            (flow/macros.tcl)                              against work_bank1); ``make drc-windows`` on
                 and a one-port macro abut, M1.b (0.12 um                                                        release 2.1's old GDS (M1.b 804, M3.a 118, M3.b
                 against 0.18 um) between two one-port                                                           127 in 21 of 32 window runs) and on two macros
                 macros                                                                                          alone (abutted fail, spaced pass); run 36
C42 DRC stand-in The sign-off's drc check takes the kit's  high   ``make drc-windows`` runs the main and extra   Runs 36 and 37; a marker that a kit cell gives
blind between    macros and pads as black boxes, and the          decks on each release's filled GDS with its    alone is listed and not counted
macros           stand-in ran the extra deck alone on the         macros and pads, and on each kit cell alone,
                 same black-boxed GDS                             in ``make signoff``
================ ========================================= ====== ============================================== ==================================================
