.. ============================================================================
.. specification.rst : Kilkeelo-TTM chip specification
.. ============================================================================

=====================================
Kilkeelo-TTM Ranging Modem
=====================================

1 Design
========

Kilkeelo-TTM is the digital ranging modem of a two-way satellite time-transfer
station. A dual 12-bit ADC delivers I/Q samples at 20 MS/s with its data clock.
The chip removes residual carrier, decimates to 5 MS/s (two samples per chip of
a 2.5 Mchip/s PN code), searches each 1,024-sample frame for code phase and
Doppler with a memory-based FFT, tracks every station's code with early, prompt
and late correlators, and stamps each code epoch with a 64-bit record that the
host reads over SPI. It also sends the station's own PN chip stream and epoch
marker to the external modulator.

The chip is one flat level, ``ttm_chip``, which holds the pad ring and the core
``ttm_core``. It is built in IHP SG13G2 at 120 MHz with twelve SRAM macros and
78 pads. Chip ports and the register map are given in the interface
specification (Kilkeelo-TTM Interface, sections 2 and 4).

1.1 Units
---------

The units below make up ``ttm_core``. Each unit is one module in one file.
SRAMs, clock gates, synchronizers and pads sit behind wrappers.

=================== ========= ==========================================================
Unit                Clock     Function
=================== ========= ==========================================================
adc_receiver        clk_adc   ADC input registers, 1PPS synchronizer, word flags, FIFO write
sample_fifo         both      8 x 28 asynchronous FIFO, Gray pointers, sticky overflow
capture             clk_core  NCO mixer, two half-band stages, sample counter, frame writer
acquisition         clk_core  FFT sequencer, two butterfly lanes, bank router, code
                              segment generator, twiddle initializer, peak finder
tracking            clk_core  CHANNELS correlator channels and one shared sequencer
timestamp           clk_core  epoch and transmit records, 16-entry record FIFO
host_interface      clk_core  SPI target, register file, interrupt
pps_unit            clk_core  1PPS record, pps_out generator
tx_generator        clk_adc   own PN chip stream, epoch marker, transmit enable
jtag_tap            tck       IEEE 1149.1 TAP with MBIST and scan configuration registers
mbist_controller    clk_core  March C- on all twelve macros
=================== ========= ==========================================================

CHANNELS is the sizing parameter of tracking (2 to 4). The units default to
3, and ttm_core sets 2, which the first synthesis chose (run 01, First
Synthesis). The chip therefore tracks two stations.

2 Clocks and Resets
===================

2.1 Clocks
----------

Three clocks enter on pads. They are mutually asynchronous outside scan
shift.

========= =========== ============== ==========================================
Clock     Function    Scan shift     Notes
========= =========== ============== ==========================================
clk_core  120 MHz     25 MHz         at least 5 times clk_adc in every use
clk_adc   20 MHz      25 MHz         ADC data clock, forwarded with the data
tck       10 MHz      10 MHz         TAP
========= =========== ============== ==========================================

The capture path handles one ADC word in at most 5 clk_core cycles, so the
chip tolerates clk_core down to 5 times clk_adc. With nominal clocks there are
6 cycles a word. The ratio of 5 covers any pair of oscillators within 9% of
nominal (6 x 0.91 / 1.09 = 5.01). Acquisition needs 21,851 clk_core cycles
from the hand-over of a frame to its result, because the code start step of
section 4.3 runs during the frame transform. It therefore takes every frame
while clk_core is at least 5.34 times clk_adc (107 MHz at a 20 MHz clk_adc).
Below that ratio a frame ends while acquisition is busy and is skipped with
the overrun flag set (section 4.2), and at a ratio of 5 every other frame is
searched.

Each clock has a tree of its own from its pad. Within one clock the clock
pins of the registers and macros must lie within 300 ps or 2% of the
period of each other, whichever is larger, at every corner and in every
mode. That is 300 ps for clk_core, 1.0 ns for clk_adc and 2.0 ns for tck in
function. Arrivals are the late ones, with the derates of the constraints.
The TDO stage on the inverted tck counts from the falling edge. The
constraints set no slew limit on clock paths, so the clock slew is reported
as a figure only.

2.2 Resets
----------

Three resets are defined, and each asserts asynchronously. rst_n and the
ADC interface reset release through a reset synchronizer of each domain they
reset. trst_n resets the TAP directly, and TMS is held high while it is
released, so that the controller stays in Test-Logic-Reset.

=============== =============================== ========================= ==============
Reset           Resets                          Other domains see         Minimum length
=============== =============================== ========================= ==============
rst_n (pin)     clk_core and clk_adc domains    the TAP keeps running     400 ns
                                                and holds its MBIST
                                                request
trst_n (pin)    the TAP alone                   MBIST_RUN and SCAN_CFG    100 ns
                                                return to reset values
ADC interface   sample FIFO (both sides),       capture keeps its sample  400 ns
(CONTROL bit 1) decimator, NCO mixer, word      count, tracking and
                phase, adc_receiver             acquisition see no
                                                samples while it lasts
=============== =============================== ========================= ==============

The rst_n minimum covers two clk_adc periods of reset synchronizer, the sample
FIFO's two pointer synchronizers and one margin period, which is 8 clk_adc
periods. The ADC interface reset bit drives both sides of the sample FIFO and
the decimator through each domain's own reset synchronizer. The read side
stays empty until the write side's release has come back through a two-flop
synchronizer, so a word written before the reset is never read after it. The
bit must stay set for at least 400 ns (8 clk_adc periods) with clk_adc
running. Any host write sequence meets this, because one SPI frame lasts at
least 4 us. With clk_adc stopped, the write side stays in reset until the
clock returns, and the read side stays empty.

While a domain is in reset no port behind it accepts a transfer. SPI writes
are ignored and SPI reads return zero, the sample FIFO accepts no word, and
the record FIFO accepts no record.

In scan modes (test_mode = 1) the reset synchronizers are bypassed, so rst_n
controls the resets directly.

2.3 Clock gating
----------------

Clock gates (sg13g2_slgcp_1 behind the wrapper ``ttm_clock_gate``) switch off
the acquisition datapath between frames, each tracking channel while it is
disabled, the record FIFO's register groups between writes and the MBIST
controller while it is idle. The test enable of these gates is scan_en OR the
SCAN_CFG force-enable bit. Each of the two clocks also passes a root gate,
whose test enable is scan_en alone. In capture mode the root gate of the
clock domain that SCAN_CFG does not select is held off, so only one domain
captures in a pattern.

Release 2.0 adds gates on the register groups that release 1.2 clocked in
every cycle while they loaded in few of them (the power breakdown of run 18).
Each gate's enable is the OR of the load conditions of the registers behind
it, so a register behind a gate loads exactly as before, and no port or
register of the interface specification changes. A register that loads in
every cycle, or that clears itself in the cycle after it is set, stays on the
ungated clock, even where it shares a block of logic with a gated group
(``code_load``, ``result_valid``, ``pair_valid``, ``sample_valid``,
``datapath_alive``, ``frame_req``, ``frame_we`` and the initializer's
``done``). The half-band filter's odd and even flags (``x_odd``, ``u_odd``)
also stay there, since they load with every valid sample and so span both
halves' gates, and so does the initializer's ``active``, which is part of its
own gate's enable. The table gives the added gates, the registers
behind them and their enables. Savings are estimated at 7 uW for each clk_core
flop in each cycle that its gate holds off (5.2 uW of clock pin and about
1.9 uW of clock tree, run 18).

========================= ================================== ======= ===================================== ========
Gate                      Registers                          Flops   Enable                                mW (est.)
========================= ================================== ======= ===================================== ========
host settings             capture NCO, codes, 1PPS phase,    about   any register write                    3.0
                          channel settings                   430
host result hold          held result set                    300     RESULT_TAG_LO read                    2.1
acquisition results       published result set, frame tag    340     result publish or frame accept        2.4
peak finder (three)       stored bins, running peak, pair    300     bin start, pair valid, sample valid   1.5
SRAM read (one a bank)    read register                      32      read in the previous cycle            1.7
SRAM compare (one a bank) fail flag and fail bits            33      MBIST clear or compare                2.8
half-band first stage     odd and even input delay lines     192     decimator input valid, odd or even    1.1
half-band second stage    odd and even delay lines           288     first-stage output valid, odd or even 1.9
twiddle initializer       CORDIC registers                   142     start or running                      0.8
frame router              frame bank address and data        164     writer or transform access            0.9
capture sample            sample word, flags and count       79      decimated sample valid in this cycle  0.6
                                                                     or the one before
========================= ================================== ======= ===================================== ========

Each delay line of the half-band stages is split into its odd and its even
half, which load on alternate valid samples, so each half has a gate of its
own. Three register groups also load only when their data is used, which
stops the logic and the SRAM pins behind them from switching on data that is
never read. The peak finder's magnitude and lag registers load only with a
valid sample, the twiddle initializer's shift and angle registers only while
it runs, and the bank router's workspace and code write data only with a
write to that bank. Each gate's test enable is scan_en OR the SCAN_CFG
force-enable bit, like the gates of release 1.0, so every flop shifts in scan
and the capture patterns see the functional enables.

3 Modes
=======

Each mode has its own constraint file. The pins test_mode and scan_en, the
TAP's instruction and the SCAN_CFG register separate them.

========= ============================ ================================================== ===============================
Mode      Clocks (ns)                  Held                                               Purpose
========= ============================ ================================================== ===============================
func      core 8.333, adc 50, tck 100  test_mode 0, scan_en 0, BIST_EN 0                  normal operation
shift     core 40, adc 40, tck 100     test_mode 1, SCAN_CFG scan-out enable 1, BIST_EN 0 scan load and unload
capture   core 8.333, adc 50, tck 100  test_mode 1, scan_en 0, BIST_EN 0                  at-speed capture of one domain
mbist     core 8.333, adc 50, tck 100  test_mode 0, scan_en 0, BIST_EN 1                  March C- at speed
jtag      core 8.333, adc 50, tck 100  test_mode 0, scan_en 0                             TAP data registers live
========= ============================ ================================================== ===============================

BIST_EN is the SRAMs' BIST select. In shift and capture it is held at 0 by
test_mode (section 6). In shift the SRAMs' memory enables are held at 0 as
well.

4 Data Flow and Arithmetic
==========================

Numbers are two's complement unless stated. ``x >>> n`` is an arithmetic
shift right (floor division by 2^n). ``sat16`` clamps to -32768..32767.

4.1 ADC receiver and sample FIFO
--------------------------------

adc_receiver registers adc_i, adc_q, adc_ovr_i and adc_ovr_q on every rising
edge of clk_adc. Each registered word w is written to the sample FIFO at the
next edge as 28 bits.

========= ======== ===================================================
Bits      Field    Meaning
========= ======== ===================================================
27        pps      1PPS edge, as given below
26        tx       word registered at the clk_adc edge at which chip 0
                   starts on mod_chip (the edge after which mod_epoch
                   is high)
25        ovr_q    adc_ovr_q
24        ovr_i    adc_ovr_i
23:12     q        adc_q, two's complement
11:0      i        adc_i, two's complement
========= ======== ===================================================

pps_in passes a two-flop synchronizer in clk_adc. The pps flag marks the word
registered at the second clk_adc edge after the edge that first samples
pps_in high, so the 1PPS record's time lies two ADC words (100 ns, 16,384
fraction units) after that edge. An edge counts only if pps_in is sampled low
at the third clk_adc edge after the release of rst_n or of the ADC interface
reset, or later. A word that finds the FIFO full is dropped and sets the
sticky overflow flag (STATUS bit 8).

4.2 Capture
-----------

Capture pops the FIFO whenever it is not empty and handles each word in at
most 5 cycles. Words are counted from the release of the ADC interface reset
(w = 0, 1, 2, ...). Word 0 is the word registered on the third rising edge of
clk_adc after the reset is removed (two edges of reset synchronizer, then the
first registered word). The word's position in its group of four is
p = w mod 4.

**Mixer.** A 32-bit phase accumulator advances by CAPTURE_NCO (signed, units
of 20 MHz / 2^32) after each word and starts at 0. With the phase angle
θ = 2π·φ/2^32 the word is multiplied by e^(-jθ)::

    a     = φ[31:24]; quadrant = a[7:6]; index = a[5:0]
    S[k]  = round(2047 * sin(2*pi*k/256)),  k = 0..64
    quadrant 0: sin =  S[index],      cos =  S[64-index]
    quadrant 1: sin =  S[64-index],   cos = -S[index]
    quadrant 2: sin = -S[index],      cos = -S[64-index]
    quadrant 3: sin = -S[64-index],   cos =  S[index]
    mi = sat16((i*cos + q*sin + 128) >>> 8)
    mq = sat16((q*cos - i*sin + 128) >>> 8)

**Half-band stages.** The first stage takes the mixer output x at 20 MS/s and
gives u at 10 MS/s. The second gives v at 5 MS/s. Samples before word 0 count
as zero::

    h1 = [-1, 0, 9, 16, 9, 0, -1]
    u[m] = sat16((sum(h1[k] * x[2m+1-k], k = 0..6) + 16) >>> 5)
    h2 = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]
    v[n] = sat16((sum(h2[k] * u[2n+1-k], k = 0..10) + 256) >>> 9)

I and Q are filtered alike. Decimated sample v[n] is complete after word
4n + 3. Its group delay is 10 ADC words, so v[n] represents the signal at word
4n - 10. Record times (section 4.6) are given on the sample grid, and the host
subtracts this fixed delay (0.5 us) from received epochs.

**Sample counter.** Every decimated sample carries a 40-bit count of decimated
samples since rst_n. The ADC interface reset restarts the decimator and the
word phase but not the count.

**Flags.** For each decimated sample, capture passes on whether any of its
four words carried the tx or pps flag, and that word's position p.

**Frame writer.** A frame holds the 1,024 samples with counts n where
n mod 1024 = 0 .. 1023, and its tag is the count of its first sample. The
writer fills one frame buffer while acquisition works on the other. Sample n
is written to address a = n mod 1024 of the buffer, in bank a[0] XOR a[9] at
row a[9:1], as {I[15:0], Q[15:0]} (I in bits 31:16). At the end of a frame:

- acquisition idle and enabled: the frame is handed over with its tag and
  the writer changes buffers;
- acquisition busy: the frame is skipped and rewritten by the next one, and
  the sticky overrun flag (STATUS bit 9) is set;
- acquisition disabled or not ready: the frame is skipped, with no flag.

After rst_n the first frame is that of counts 0 to 1023. After the ADC
interface reset and after MBIST the writer starts at the next frame boundary.

4.3 Acquisition
---------------

**Code segment.** The local code is the Gold code of section 4.8 with the seed
of ACQ_CODE. The segment holds 512 samples of code, two per chip, starting at
the segment start chip, followed by 512 zeros::

    c[n] = (chip(start + n/2) == 0 ? +16384 : -16384) + j0,   n = 0..511
    c[n] = 0,                                                  n = 512..1023

Because the second half is zero, the circular correlation at lags 0 to 511
always overlaps the full 512 nonzero samples and no alias from the other half
of the frame can reach them. Only lags 0 to 511 are searched. With
code_autostep set (CONTROL bit 3) the start advances by 256 chips (modulo
1023) for every published frame, so a frame abandoned for MBIST does not move
it. The step of a frame follows the bit as it stood at that frame's
hand-over. A write of ACQ_CODE loads a new start, which
is taken at the next frame.

**Forward transform.** Decimation in frequency, natural order in, bit-reversed
order out, ten stages s = 1..10 with span h = 512 >> (s-1). For every j with
(j & h) = 0 the butterfly takes A = X[j], B = X[j+h] and the twiddle exponent
e = (j mod h) << (s-1)::

    Sum = A + B;  Dif = A - B                       (17 bits)
    A'  = (Sum + 1) >>> 1                           (16 bits, exact)
    D   = (Dif + 1) >>> 1                           (17 bits, exact)
    (c, s) = twiddle(e)
    B'r = sat16((D.r*c + D.i*s + 2^14) >>> 15)
    B'i = sat16((D.i*c - D.r*s + 2^14) >>> 15)

After stage 10, position p holds X[rev10(p)], where rev10 reverses ten address
bits.

**Twiddles.** twiddle(e) for e = 0..511 is (cos, sin) of 2π·e/1024 from a
quarter-wave table T of 256 words {cos[15:0], sin[15:0]}::

    e < 256:   (c, s) = T[e]
    e >= 256:  (c, s) = (-T[e-256].s, T[e-256].c)

The twiddle initializer computes T[m] by a 16-step CORDIC and writes both
twiddle banks after reset and after MBIST::

    x = 79591; y = 0; z = m * 16384                 (angle unit 2*pi/2^24)
    A[i] = round(atan(2^-i) * 2^24 / (2*pi)), i = 0..15
         = 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
           10430, 5215, 2608, 1304, 652, 326, 163, 81
    for i = 0..15:
        if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
        else:      x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
    T[m].cos = sat16((x + 2) >>> 2);  T[m].sin = sat16((y + 2) >>> 2)

x and y need 20 bits and z 24 bits. The constant 79591 is
round(0.60725293510 x 131068), the CORDIC gain correction for 16 steps with
two guard bits.

**Product.** For each Doppler bin d = -2, -1, 0, +1, +2 (in this order) and each
natural bin k, the frame spectrum F is read at position rev10(k) and the code
spectrum C at position rev10((k - d) mod 1024)::

    P.r = sat16((F.r*C.r + F.i*C.i + 64) >>> 7)
    P.i = sat16((F.i*C.r - F.r*C.i + 64) >>> 7)

P is written to workspace position rev10(k). The shift of 7 keeps a weak
correlation well above the rounding noise of the inverse stages. Note that a
shift of 15 would leave a peak of at most 32 LSB for a full-scale aligned
frame.

**Inverse transform.** Decimation in time, bit-reversed order in, natural order
out, stages s = 1..10 with span h = 1 << (s-1), exponent e = (j mod h) << (10-s),
conjugate twiddle::

    (c, s) = twiddle(e)
    t.r = sat16((B.r*c - B.i*s + 2^14) >>> 15)
    t.i = sat16((B.i*c + B.r*s + 2^14) >>> 15)
    A'  = (A + t + 1) >>> 1;  B' = sat16((A - t + 1) >>> 1)

**Peak finder.** For each output r[τ] with lag τ = 0..511,
``mag = |r.r| + |r.i|`` (17 bits unsigned). For each bin it keeps the largest
mag, its lag (the smaller lag on a tie) and the sum of mag over the 512 lags
(26 bits). Outputs with τ = 512..1023 are ignored.

**Results.** When the last bin of a frame ends, the five bins' results and the
frame tag are published together (STATUS bit 11 is set). A host read of
RESULT_TAG_LO copies the whole published set into holding registers, and the
following result reads return the held set, so one read sequence never mixes
two frames.

**Banks and schedule.** Frame and code spectra are stored in their 512x32
banks like frame samples (bank a[0] XOR a[9], row a[9:1]), so positions 2m and
2m+1 and positions n and n+512 are always in different banks. Workspace bank
of a word is a two-bit XOR of address bits chosen so that the four operands of
the two lanes' butterflies fall in four different banks in every stage. Port A
of each workspace bank reads and port B writes. Each lane computes one
butterfly a cycle. Read to write is 8 cycles: address out, SRAM read, data
register beside the macro, lane input register, two multiplier stages, add and
subtract, write register beside the macro. A stage starts only after the last
write of the previous one.

============================= ============================= ================ ========
Pass                          From, to                      Rate             Cycles
============================= ============================= ================ ========
Code segment start            steps during the frame FFT    1 chip/cycle     0
Code FFT, stage 1             generator to workspace        2 butterflies    256
Code FFT, stages 2 to 9       workspace                     2 butterflies    2,048
Code FFT, stage 10            workspace to code banks       1 butterfly      512
Frame FFT, stage 1            frame banks to workspace      1 butterfly      512
Frame FFT, stages 2 to 10     workspace, then frame banks   as above         2,560
Product, 5 bins               frame and code to workspace   2 products       5 x 512
Inverse FFT, 5 bins           workspace, then peak finder   2 butterflies    5 x 2,560
Drain                         75 stage ends                 8 cycles each    600
Total                                                                        21,848
============================= ============================= ================ ========

The frame period is 24,576 cycles at 120 MHz, so the schedule leaves 11%. The
code start step (up to 1,022 cycles) is needed only after a write of ACQ_CODE,
and it runs while the frame is transformed, so it adds no cycles. The testbench figure frame_cycles is the largest number of
cycles from a frame's hand-over to its last published peak.

4.4 Tracking
------------

Each channel c has a carrier NCO, a code NCO, a Gold code generator and six
accumulators. All channels take the same decimated samples x[n] = (I, Q).
Channel c handles sample n once sample n+1 has arrived, because it interpolates
between the two. A channel and its loops are described below for one sample.

**Start.** A channel is enabled by CONTROL bit 4+c. It starts at the sample
whose count satisfies count[31:0] = CH_START, which must lie at least 64
samples after the enable is written, because the code generator first steps
to the start chip (up to 1,022 cycles). A count that matches earlier is
ignored, and the channel then waits for the next match. At that sample the code phase is
(half-chip index m = 2·start chip, fraction δ = 0), the carrier phase θ = 0, the
carrier frequency fc = CH_CARRIER, the code frequency offset dcf and the DLL
integrator ci both CH_CODE_FREQ, and the accumulators are zero. Clearing the
enable stops the channel at once.

**Carrier wipe-off.** With θ[31:24] used as a in section 4.2 (same table)::

    z.r = sat16((x.r*cos + x.i*sin + 1024) >>> 11)
    z.i = sat16((x.i*cos - x.r*sin + 1024) >>> 11)

**Interpolation.** The code phase of sample n is m(n) + δ(n), counted in
half-chips (m modulo 2046, δ a 32-bit fraction). The next half-chip grid point
m+1 lies (1 - δ) samples after sample n, and the channel correlates the input
interpolated at that instant, so E, P and L vary continuously with delay
inside a sample::

    w = 256 - δ[31:24]                               (1..256)
    y = z[n] + ((w * (z[n+1] - z[n]) + 128) >>> 8)   (I and Q alike)

**Replicas.** The half-chip positions of the replicas are L = m, P = m+1 and
E = m+2. A position p carries chip (p >> 1) mod 1023, mapped 0 to +1 and 1 to
-1. The six 32-bit accumulators add ±y.

**Epoch.** Sample n is an epoch when the advance after sample n-1 brought the
prompt position P to 0 (chip 0, first half-chip). The accumulators are dumped
before sample n is added and then restart with it. A negative dcf can leave m
unchanged (t < 2^32 below), and a sample that stays on P = 0 in this way is no
epoch and only adds to the accumulators. The replica's epoch lies at sample time n + (1 - δ(n)). The dump carries the
six sums, the count n and the base fraction b = (2^32 - δ(n)) >> 17 (0 to
32768, in units of 2^-15 sample).

A positive dcf sometimes advances the code by two half-chips in one sample.
If that step takes P from 2045 to 1, P is never 0, and the epoch is taken at
the sample with P = 1 instead. Its grid point 0 lies one sample earlier, so
b is reduced by 32768 (b then lies between -32768 and 0).

**Advance.** After each sample θ += fc and the code phase advances by
2^32 + dcf units of 2^-32 half-chip::

    t = δ + dcf + 2^32;   m = (m + (t >> 32)) mod 2046;   δ = t mod 2^32

**Sequencer.** One shared sequencer takes the dumped epochs in channel order.
With ``env(X) = |X.I| + |X.Q|``::

    q  = trunc((env(E) - env(L)) * 2^15 / (env(E) + env(L)))   (0 if the sum is 0,
                                                                 clamped to +-32767)
    T  = n * 2^15 + b - q - 2^14                                (units 2^-15 sample)
    record count = T >> 15;  record fraction = T mod 2^15
    aid = (fc * CH_AID) >>> 24                                  (CH_GAINS[27:12], signed)
    ci  = ci + (q << k2)                                        (k2 = CH_GAINS[7:4])
    dcf = aid + ci + (q << k1)                                  (k1 = CH_GAINS[3:0])
    pI  = sat16(P.I >>> 12);  pQ = sat16(P.Q >>> 12)
    cross = pI_prev * pQ - pQ_prev * pI;  dot = pI_prev * pI + pQ_prev * pQ
    fc  = fc + (cross >>> kf)                                   (kf = CH_GAINS[11:8])
    code_lock    = env(P) > CH_LOCK_THR and 4*env(P) > 3*(env(E) + env(L))
    carrier_lock = code_lock and dot > 0 and 8*|cross| < dot

q is positive when the early envelope exceeds the late one, that is when the
signal arrives before the replica. The replica holds chip k at the grid
points 2k and 2k+1, so its sampled chip is centred half a sample before the
chip it stands for, and a locked loop sets the prompt grid point half a
sample after the code epoch. T removes that half sample (2^14). q is in units
of 2^-15 sample, which is one 2^-16 chip. ci, dcf and fc are 32-bit and wrap.
At the first epoch after a start the previous prompt is taken as zero, so
cross and dot are 0, fc is unchanged and carrier_lock is 0. The new fc and
dcf apply from the advance after sample n + 8, which leaves the sequencer 160
cycles even at the lowest clock ratio.

**Records.** Each epoch gives one record with the count and fraction above,
the channel number and {carrier_lock, code_lock}. The fraction is unsigned and
carries into or borrows from the count, so the epoch time in seconds is
(count + fraction/32768) / 5 MHz on the sample grid of section 4.2. Epochs of
several channels in one sample are recorded in channel order.

4.5 Transmit and 1PPS
---------------------

tx_generator produces the Gold code of section 4.8 with the seed of TX_CODE at
clk_adc/8 (2.5 Mchip/s) on mod_chip. mod_epoch is high during chip 0.
mod_tx_en follows CONTROL bit 2 through a synchronizer. When enabled, the
generator starts at chip 0, and mod_tx_en rises at the clk_adc edge at which
chip 0 starts on mod_chip. The word registered at that edge carries the tx
flag (section 4.1).

pps_unit builds a 1PPS record from the pps flag. pps_out is low from reset
until the first decimated sample. It rises with the decimated sample whose
count is PPS_OUT_PHASE modulo 5,000,000 and falls with the one 500,000
samples (100 ms) later. Each change comes one clk_adc period plus 20 to 21
clk_core cycles after the clk_adc edge that registers the last word of its
sample, which is 26 to 27 clk_core cycles (217 to 225 ns) with nominal clocks.

4.6 Timestamps
--------------

A record is 64 bits.

========= =========== ==================================================
Bits      Field       Meaning
========= =========== ==================================================
63:62     type        0 epoch, 1 1PPS, 2 transmit
61:60     channel     tracking channel (0 for other types)
59:58     lock        {carrier_lock, code_lock} (0 for other types)
57        valid       set in the read register when a record was popped
56        reserved    0
55:16     count       40-bit sample count
15:0      fraction    units of 2^-16 chip (2^-15 sample), below 32768
========= =========== ==================================================

Transmit and 1PPS records take the count of the decimated sample whose group
of four words held the flag, and the fraction p x 8192 (one ADC word is 1/8
chip). Epoch records are those of section 4.4. The FIFO holds 16 records. A
record that finds it full is dropped and sets the sticky flag (STATUS bit 10);
a push and a pop in the same cycle both take effect. Reading RECORD_LO copies
the head record into the 64-bit read register, pops it, and sets the valid bit
if the FIFO held one (else the register reads zero). Reading RECORD_HI returns
the held upper half and pops nothing. When several records arrive in one
cycle, the order is epoch records by channel, then 1PPS, then transmit.

4.7 Host interface
------------------

The SPI target works in mode 0 at sclk up to 10 MHz. spi_sclk, spi_cs_n and
spi_mosi are sampled in clk_core through synchronizers. A frame is 40 bits
while spi_cs_n is low: a command byte (bit 7 set for a read, bits 6:0 the word
address) and 32 data bits, MSB first. spi_miso changes after the falling edge
of sclk, and read data starts after the falling edge that follows the eighth
command bit. A read's side effect (a record pop or a result copy) happens when
the command byte has been received. A write takes effect after its 32nd data
bit; a frame cut short by spi_cs_n rising writes nothing. irq is the OR of the
STATUS bits selected by IRQ_ENABLE. The register map is in the interface
specification.

4.8 PN code
-----------

Every code is a Gold code of period 1023 chips (409.2 us) from two 10-stage
shift registers, G1 with taps 3 and 10, G2 with taps 2, 3, 6, 8, 9 and 10.
Output chip = G1[10] XOR G2[10]. G1 starts at all ones and G2 at the seed
(bit k of the seed is stage k+1, seed nonzero). Chip 0 is the chip with these
start states, and the code epoch is the start of chip 0. Each step shifts
stage k into stage k+1 and loads the XOR of the taps into stage 1.

5 Memories
==========

All twelve macros are the kit's, at the mission's sizes.

================================================ ================================ ================
Instances                                        Macro                            Use
================================================ ================================ ================
frame0_bank0, frame0_bank1, frame1_bank0,        RM_IHPSG13_1P_512x32_c2_bm_bist  capture frames,
frame1_bank1                                                                      then spectra
code_bank0, code_bank1                           RM_IHPSG13_1P_512x32_c2_bm_bist  code spectrum
work_bank0 .. work_bank3                         RM_IHPSG13_2P_256x32_c2_bm_bist  FFT workspace
twiddle_bank0, twiddle_bank1                     RM_IHPSG13_1P_256x32_c2_bm_bist  quarter wave
================================================ ================================ ================

Read data appears 6.4 ns after the clock at the slow corner, so every DOUT is
registered by a flop beside the macro inside its wrapper, and nothing else
loads it. A_DLY and B_DLY are tied to 1 and every bit mask is all ones.
Read data is valid two cycles after the request (request registered in cycle
t, macro read at the end of t, wrapper register at the end of t+1).

The datasheet allows no access in the cycle before and the cycle after a BIST
enable changes. MBIST_RUN is therefore a request. The controller stops the
frame writer and the FFT sequencer at the end of their current access, holds
every memory enable low for one cycle and then raises BIST_EN. At the end it
drops BIST_EN, waits one idle cycle, reruns the twiddle initializer and lets
capture and acquisition restart at the next frame boundary. An assertion in
each SRAM wrapper checks the datasheet rule.

6 Test
======

Full scan uses eight chains, balanced to within 2 flops and stitched by
placement. A lockup latch (sg13g2_dllrq_1) is inserted wherever a chain passes
between clk_core and clk_adc cells. The TAP's flops, the TDO register and the
first stage of every synchronizer are not on chains. Chain k starts on
adc_i[k] (k = 0 to 3) or adc_q[k-4] (k = 4 to 7), and its tail leaves on
stat[k] while test_mode and the SCAN_CFG scan-out enable are 1.

Every SRAM's BIST select pins (A_BIST_EN, and B_BIST_EN of the two-port
macros) take bist_en AND NOT test_mode, so in scan shift and capture they
stay at 0 and the macros run on their functional ports, whose pins the kit's
library times. This is needed because the library has no timing arc or
check on BIST_EN, while the MBIST controller's bist_en flop toggles on its
chain in shift and could otherwise reach BIST_EN inside the hold window of
the address and data pins. test_mode is used rather than scan_en because it
is static through a pattern.

Every SRAM port's memory enable (A_MEN of the eight single-port macros, A_MEN
and B_MEN of the four two-port banks, 16 pins) takes its request AND NOT
(test_mode AND scan_en), so no macro reads or writes at a shift edge. The
request, address and data flops shift random data, and without the hold every
macro would access at every shift edge. A two-port bank could then read a
word in the cycle in which the other port writes it, which leaves its output
undefined, and the accesses would take about as much power as the workload.
In capture scan_en is 0, so the enables follow their requests exactly as in
functional mode, and with test_mode at 0 scan_en changes nothing. A macro's
read output holds its value while its enable is low, and a write leaves it
as it is, so a capture sees the word of that port's last read at a clk_core
capture, or the word of MBIST's last read.

The hold is timed in shift mode, where scan_en is an input with 0 to 16 ns
of delay after the shift edge. scan_en must therefore fall at least 24 ns
(the 40 ns shift period less that budget) before the first capture edge, and
rise at least 24 ns before the first shift edge after capture. It must stay
at 0 through the capture window, and the capture constraints hold it at 0
for that reason.

The TAP has a 4-bit instruction register.

============ ====== ======= ===================================================
Instruction  Code   DR bits Function
============ ====== ======= ===================================================
IDCODE       0001   32      device identification 0x7A11_0001 (reset
                            instruction)
MBIST_RUN    1000   1       requests a run at the first rising edge of tck in
                            Run-Test/Idle
MBIST_STATUS 1001   48      done, pass, failing macro, address and bits
SCAN_CFG     1010   3       capture select, clock-gate force, scan-out enable
BYPASS       1111   1       bypass (also every unused code)
============ ====== ======= ===================================================

SCAN_CFG holds, from bit 0, the capture-domain select (0 clk_core, 1 clk_adc),
the clock-gate force-enable and the scan-out enable. trst_n resets it to 100
(binary), so after a TAP reset a scan test captures clk_core and the chain
tails appear on stat[7:0] while test_mode is 1. Test-Logic-Reset alone does
not change it. The force-enable is for scan capture and must be 0 in
functional operation. There it would open every gate, and registers that
load only through their gate would load in every cycle, so records would lose
their upper half (RECORD_HI reads 0) and the channel locks and stat[7] would
be wrong. The root clock gates take scan_en alone as test enable, since
the force bit must not reopen the domain that capture mode holds off.

March C- takes 10 operations a word: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0). All single-port macros run together over 512 addresses
(the 256-word twiddle banks skip the upper half). The two-port banks run
port A first and then port B, over 256 addresses each. A run takes about 5,200
cycles. MBIST_STATUS holds, from bit 0: done, pass, the failing macro index
(4 bits, section 5 order, frame0_bank0 = 0 to twiddle_bank1 = 11), its address
(9 bits), the port (1 bit), its failing data bits (32 bits), as found first.

6.1 Stuck-at fault model
------------------------

The production test is graded for single stuck-at faults on release 2.2's
final netlist, the routed netlist of ttm_chip_eco3. A fault holds one pin at
0 or 1. Faults are placed at every input and output pin of every standard
cell, and at the signal pins of the twelve macros and the pad cells. The
netlist holds no fill, tap, decap or antenna cells, so none are left out.
Faults are collapsed by equivalence, and the coverage is given on the
collapsed list. Each rule comes from the cell's truth table: the input and
output of a buffer or inverter, and an input value that alone sets the
output, with that output value (for example A_N at 1 with Y at 1 on
sg13g2_nand2b). No input of an XOR, XNOR, MUX2 or a22oi cell is merged, and
the driver and the only load of a fanout-free net are merged.

A pattern is graded as one capture of its load. The pads hold the values of
the test protocol in both shift and capture (test_mode 1, rst_n 1, trst_n 1),
the scan inputs the word of the last shift, and the other pads the values
that the pattern bench gives them. clk_adc has one edge, and clk_core one
edge in a clk_core capture or six in a clk_adc capture, so the root gates
alone select the domain. SCAN_CFG holds 100 or 101, so the force bit of the
clock gates is 0 and every functional gate enables from its own enable. A
flop captures where every clock gate on its clock path is enabled, and a
scan flop takes D, or its scan input where SCE is 1. A fault is detected
where a scan flop unloads a known value other than that of the fault-free
machine.

The state that the chains do not load is followed in each machine as listed
below.

========================= ====================================================
State                     Value at a capture
========================= ====================================================
SRAM arrays and read      the word of each port's last read, from the state
outputs                   that MBIST leaves at the start of each chunk
                          (every word 0 but the rebuilt twiddle tables, every
                          read output 0), with the accesses of every earlier
                          capture of the chunk in that machine
TAP flops                 trst_n, the MBIST step and each SCAN_CFG write and
                          read-back, simulated on tck in that machine
synchronizer first        their D at the last shift edge in that machine
stages
lockup latches            open, since their clock is low before the edge
========================= ====================================================

The classes are given below. The MBIST_STATUS read and the SCAN_CFG
read-backs are tester compares, so a fault that changes them is detected.
March C- writes and reads both values of every bit at every address, which
detects every stuck-at fault of the macros' BIST data, address, write enable
and clock pins and of their data outputs. A fault that changes the shift is
credited to the shift only where a known wrong value reaches stat through
flops and a stat path that the fault leaves unchanged. Any other change of
the shift voids capture credit, because the loads are then no longer those
of the patterns.

===== ========================== ===============================================
Class Name                       Condition
===== ========================== ===============================================
DT    detected by capture        a capture unloads a known difference
DF    detected in shift          a known difference at stat in the unloads of
                                 patterns 0 and 1 of the shift simulation, or a
                                 clock fault that stops a scan flop or holds a
                                 lockup latch opaque
DR    detected at a read-back    tdo differs in a SCAN_CFG read-back
DM    detected by MBIST          a BIST-port pin as above, or tdo differs in
                                 the MBIST_STATUS read
UT    proven untestable          tied or blocked by the values held in shift
                                 and capture alike, the SCE pin of a flop whose
                                 D and scan input share one net, or an
                                 unsatisfiable test generation on a model that
                                 observes every flop, macro input, TAP flop,
                                 clock gate and output pad and leaves every
                                 other input free
ND    not detected               every other fault, with its cause; an aborted
                                 or timed-out proof leaves a fault ND
===== ========================== ===============================================

Test coverage is (DT + DF + DR + DM) / (all - UT), and fault coverage is
(DT + DF + DR + DM) / all. The target is 95% test coverage. The grade is
held to the netlist simulation in two ways. Its fault-free machine must
unload every pattern bit for bit as the reference run, and faults drawn from
its list and injected into the netlist must miscompare where it says they
are detected and nowhere else (Netlist Simulations, section 7).

Not graded are transition-delay faults, bridging faults, the TAP beyond the
steps of the pattern bench, the output pads other than stat, which the bench
does not strobe, and faults that change the shift in a way that the shift
simulation of patterns 0 and 1 does not show at stat.

7 Pads and Floorplan
====================

7.1 Pad ring
------------

The ring holds exactly 78 pads: 54 signal pads, 6 core VDD, 6 core VSS, 6
IOVDD and 6 IOVSS. A pad is 80 um wide and 180 um deep. Its bond pad
(70 x 70 um) and the seal-ring offset (70 um) lie outside it, so each side of
the ring takes 320 um, and the core ring takes another 40 um. The die size
follows from the core box.

============ ================================= ===========
Quantity     Derivation                        Value
============ ================================= ===========
Die width    2000 + 2 x (320 + 40)             2720 um
Die height   2240 + 2 x (320 + 40)             2960 um
North/south  (2720 - 2 x 140 - 2 x 180) / 80    26 sites
West/east    (2960 - 2 x 140 - 2 x 180) / 80    29 sites
============ ================================= ===========

The edges are used as below. Scan inputs share ADC data pads, and scan
outputs share the status pads.

====== ============================================================== ==============================
Edge   Signal pads                                                    Supply pads (sites used)
====== ============================================================== ==============================
west   spi_sclk, spi_cs_n, spi_mosi, spi_miso, tck, tdo, tms, tdi,    VDD, VSS, IOVDD, IOVSS (23/29)
       trst_n, scan_en, test_mode, stat[7:0]
north  clk_core (centre), rst_n, pps_in, pps_out, irq                 2 VDD, 2 VSS, 3 IOVDD, 3 IOVSS
                                                                      (15/26)
south  adc_i[11] to adc_i[0] west to east, then clk_adc at the        2 VDD, 2 VSS, IOVDD, IOVSS
       east end; adc_i[5:0] and clk_adc lie below the notch           (19/26)
east   adc_q[0] to adc_q[11] from the south end, adc_q[6:0] beside    VDD, VSS, IOVDD, IOVSS (21/29)
       the notch, then adc_ovr_i, adc_ovr_q, mod_chip, mod_epoch,
       mod_tx_en
====== ============================================================== ==============================

tdo must close a 45 ns output delay on the falling edge of tck, which leaves
5 ns from the tck pad to valid data at the tdo pad, less 250 ps of
uncertainty. The board load is one device input and a short trace (2 pF).
tdo uses the 16 mA three-state pad (sg13g2_IOPadTriOut16mA), whose slowest
arc into 2 pF and its own 0.25 pF is about 3.16 ns at the slow corner with
5% derate, against 3.69 ns for the disable arc of the 30 mA pad that the
first layouts used (run 09). The tdo pad sits on the site next to tck. The
TDO register and its enable register sit at the tdo pad's input, clocked by
their own inverter at the tck pad's output, and a small buffer at the tck
pad takes the TAP's clock tree off the pad, so that the pad's slow falling
edge drives two light loads alone. The launch cells were chosen from their
clock-to-output delay into the pad's 25 fF input (sg13g2_inv_4 and
sg13g2_dfrbpq_2, the fastest pair with a reset). The table gives the path
at the slow corner in ns, before and after the change.

=================================== ============ ===========
Stage (slow corner, falling tck)    Run 09       Run 10
=================================== ============ ===========
Board driver into tck pad           0.246        0.246
tck input pad                       0.840        0.808
TDO inverter                        0.139        0.091
TDO register, clock to output       0.393        0.384
tdo pad into 2 pF                   3.690        3.168
Total against 4.750                 5.308        4.697
=================================== ============ ===========

7.2 Core
--------

The core box is 2.00 x 2.24 mm. Its south-east corner, 0.72 x 0.75 mm (12% of
the box), is reserved for the next revision's on-die ADC. It holds no design
object on Metal1 to Metal4 (no cells, signal or supply wiring, pins or vias):
it has no rows, a hard placement blockage, routing blockages on Metal1 to
Metal4, and no rails or vias below Metal5.

The notch does carry floating metal fill, which departs from the
requirement that the corner be kept empty on Metal1 to Metal4. The kit's
window density rule asks for 25% to 75% of each metal from Metal1 to Metal5
in every 800 x 800 um window, stepped by 400 um from the chip's lower-left
corner, and allows no waiver. Window (1600, 400) to (2400, 1200) has only
0.129 mm2 outside the notch, against the 0.16 mm2 that 25% of it needs even
at full coverage, and a notch of 12% of the box always leaves some window
with at least 560 x 575 um of it. With the notch empty, run 09 had nine such
windows under 25%. The rest of the die is filled to 75% to 82% of its open
area, which over the notch would pass the 75% maximum, so the notch has a
pattern of its own: 4 x 4 um squares on a 7.2 um grid, at least 1 um inside
the notch's edges, with Metal2 and Metal4 shifted by half a pitch so that
squares on neighbouring layers do not overlap. Activ and GatPoly keep a
6 um pitch there, and Metal5 and the top metals the core's patterns. All
fill inside the notch, on every layer, lies in one GDS cell
(ttm_notch_fill), placed once in the top cell at the origin, so that the
next revision can remove it as one set. The nine 800 um windows that
overlap the notch then lie between 32.9% and 57.0% on Metal1 to Metal5 and
between 31.9% and 51.4% on Activ, against the kit's limits of 25% to 75% and
25% to 65% (the kit's density deck on the run 09 layout with this fill). The fill check
holds the notch to that cell alone: no cell, no shape on a net, and no fill
shape touching a routed shape, since the extraction would join it to the
wire. The table gives the fill inside the notch (fill report of run 11).

========== ===========
Layer      Notch (%)
========== ===========
Activ      43.0
GatPoly    33.3
Metal1     30.8
Metal2     30.2
Metal3     30.8
Metal4     30.2
Metal5     28.9
TopMetal1  35.9
TopMetal2  36.9
========== ===========

The box keeps the 2.00 mm width that the macro rows set, and its height
follows from the cell area at the starting utilization of 52%. The plan
assumed 0.685 mm2 of cells in a 2.00 x 1.80 mm box. The first placement with
scan flops measured 1.088 mm2 (run 02, Floorplan at 52%), so the box grew to
the height below, with the notch kept at 12% of it.

============================ ================================== ===========
Quantity                     Derivation                         Value
============================ ================================== ===========
Macro area                   6 x 0.0797 + 4 x 0.0963 + 2 x      0.962 mm2
                             0.0495
Cell area, placed with scan  measured                           1.088 mm2
L-shaped core at 52%         (1.088 + 0.962) / 0.52             3.942 mm2
Core box                     3.942 / (1 - 0.12), width 2.00     2.00 x 2.24
Notch                        0.72 x 0.75                        0.540 mm2
L-shaped core                4.480 - 0.540                      3.940 mm2
Die                          2.72 x 2.96                        8.051 mm2
============================ ================================== ===========

Every macro is R0 (pins south) or MX (pins north), since the macros' supply
bars are vertical Metal4 that only horizontal Metal5 straps cross. The macros
form four rows around two channels, listed from north to south. Neighbours in
a row are placed 1.92 um apart (four Metal2 pitches, so every pin keeps its
offset to the vertical tracks). The kit's SRAMs draw Metal3 and NWell up to
their side edges, and the one-port macros draw Metal1 0.06 um from them.
Where two different masters abut, their Metal3 edge strips merge into shapes
narrower than the 0.2 um of rule M3.a, and two abutted one-port macros leave
0.12 um between Metal1 shapes, against the 0.18 um of rule M1.b. The space
also exceeds the 1.8 um PWell width between NWells of rule NW.b1.

===== =========================================== =========== ==============
Row   Macros, west to east                        Orientation Lower edge (um)
===== =========================================== =========== ==============
A     work_bank0, work_bank1, twiddle_bank0       R0          2103
B     work_bank2, work_bank3, twiddle_bank1       MX          1566
C     frame0_bank0, frame0_bank1, frame1_bank0,   R0          1355
      frame1_bank1
D     code_bank0, code_bank1 (west half)          MX          913
===== =========================================== =========== ==============

Channel 1 (400 um, between rows A and B) holds the butterfly lanes, the
workspace and twiddle read registers and the FFT sequencer. Channel 2
(250 um, between rows C and D) holds the frame and code read registers, the
bank router and the frame writer. The clk_adc units (adc_receiver,
sample_fifo, tx_generator, the clk_adc reset synchronizers and root gate) are
held in a region east of row D, from the top of the notch to the top of
row D, next to the ADC and modulator pads. The traffic between the channels
(about 250 wires) crosses rows B and C through vertical corridors at the row
ends, aligned between the two rows. Row B starts 110 um from the west edge of
the core and ends 64 um from its east edge, which sets the two corridors. The
south region west of the notch holds tracking, timestamp, host_interface,
pps_unit and mbist_controller, with jtag_tap and the test muxes by the west
pads. The TDO registers are placed at the core edge beside the tdo pad's
input, and the TDO inverter beside the tck pad's output.

8 Power
=======

Signals route on Metal2 to Metal5. The grid uses Metal1 rails, horizontal
Metal5 straps that also cross and join the macros' vertical Metal4 supply
bars, TopMetal1 and TopMetal2 straps, and a core ring on TopMetal1 and
TopMetal2 joined to the six VDD and six VSS pads. The notch carries no rails
and no vias below Metal5.

The ring is joined to the pad ring's supply bus on the west and east edges by
TopMetal2 straps up to 20 um wide. Each supply pad of the north and south
edges has one strap of its own to the ring, which release 1.2 added by ECO
and release 2.0 draws right after the power grid. A VDD
pad's strap continues its TopMetal2 pin straight onto the outer VDD ring. A
VSS pad's strap continues its TopMetal1 bus under the VDD ring onto the inner
VSS ring, which it joins with 28 to 30 TopVia2 cuts. The straps are 30 um
wide (32.3 um where one takes in a VSS stripe that lies beside it), so no strap forms a plate over 35 x 35 um, which would need slits, and
none runs more than 50 um beside the other ring, from where the wider
TopMetal2 spacing applies. A 30 um strap carries 450 mA on TopMetal1 and
480 mA on TopMetal2 within the kit's current density limits, and its vias
227 mA, against 21 mA, the most that a north or south pad carries at 1.25
times the workload (run 15).

The peak load is the sustained-workload run (acquisition on every frame with
every channel tracking). Static drop must be 2% or less per rail at 1.25
times that power. Static drop is linear in current, so the limit at the
workload's own power is 2% / 1.25 = 1.6%, fed from the pads.

9 Verification Figures
======================

The testbench prints two figures, which the sign-off limits hold.

================ ========================================================== ========
Figure           Definition                                                 Limit
================ ========================================================== ========
frame_cycles     largest number of clk_core cycles from the ADC word that   24,576
                 completes a frame to its published result, in the
                 sustained workload
mbist_cycles     clk_core cycles of an MBIST run from its request to done   11,999
================ ========================================================== ========
