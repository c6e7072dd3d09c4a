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
are named by their plusarg (``+test=name``).

================ ========================================= ====== ============================================== ============================================
Finding          Failing case                              Sev.   Fix                                            Covered by
================ ========================================= ====== ============================================== ============================================
R1 Doppler       After the forward transform X[1] sits at  high   Product counts natural k and reads the frame    ``acq_bins``: bins -2..+2 at known lags;
address          position 512 and X[2] at 256, so one             at rev(k) and the code at rev((k-d) mod 1024)   model self-test
                 address offset scrambles every bin but 0
R2 Capture rate  clk_adc +50 ppm against clk_core -50 ppm  high   A word in at most 5 cycles, start when the      ``rate`` (clk_adc 1% fast), ``overrun``
                 at exactly 6 cycles a word loses words           FIFO is not empty; sticky overflow flag         (clk_core 5 x clk_adc)
R3 Epoch inside  A locked loop drives E-L to zero, so      high   Fraction from the code NCO phase, corrected     ``fraction``: epochs at n+0.25 and n+0.75
a sample         epochs at 1000.4 and 1000.9 stamp alike          by the discriminator quotient
R4 Record pop    A low-word read of an empty FIFO, then a  medium Low-word read copies and pops into a 64-bit     ``records``: push between and on each read
                 push, joins halves of two records                read register with a valid bit
R5 ADC reset     Write side resets alone with both         high   Both sides and the decimator reset through      ``adc_reset``: each cycle of a transfer,
                 pointers at 5: the read side sees 11             their own synchronizers; read side empty        clock running and stopped
                 words in an 8-word FIFO                          until the release is synchronized back
R6 MBIST start   BIST_EN flips under live accesses and     high   MBIST_RUN is a request: quiesce, idle cycle,    ``mbist_live``; assertion in each SRAM
                 can leave a twiddle word wrong                   BIST_EN; rerun twiddles, drop frames            wrapper
R7 scan_en       Held by case analysis in every mode, it   medium Only test_mode is held in shift; scan_en        sign-off slack and constrained checks in
                 is never timed                                   timed 0/16 ns with its own buffer tree          shift mode
R8 Capture       Two capture edges a few ns apart race on  medium SCAN_CFG selects one capture domain             scan pattern simulation on the final
domains          every crossing                                                                                   netlist; crossings in capture mode
R9 1PPS stamp    pps_in stamped against the FIFO output    medium pps_in synchronized in clk_adc and flagged on   ``pps``: edges at known word positions
                 carries the FIFO's varying transit time          the sample word
R10 Macro fit    North row spans the box and the west      high   Four R0/MX rows around two channels in a        floorplan script and the CI floorplan
                 column needs 1,924 um of 1,900                   2.00 x 1.80 mm box                              check
R11 West pads    19 signal and 6 supply pads on 24 sites   high   One IOVDD/IOVSS pair moves north; 23 sites      pad ring script; CI check of pin sides
                                                                  west, all used
R12 Bank buses   Metal5 is horizontal, so about 350 wires  high   Router in channel 2 narrows the traffic to      global route of the first placement,
                 had two gaps of 82 um to cross the rows          about 250 wires through aligned corridors       congestion map
R13 TDO budget   5 pF and the TAP's tree leave about       medium TDO registers beside the pad on their own       sign-off slack of tdo in every mode
                 -0.2 ns                                          inverter from tck; 30 mA pad; 2 pF board load
R14 Rotated      Metal5 straps cannot join the Metal4      medium No macro is rotated                             sign-off grid and macros checks; CI check
macros           bars of an R90 macro                                                                             for an unconnected supply
S1 Code delay    With two samples a chip the replica is    high   Interpolate each channel's input at the code    ``fraction`` (delay swept below a sample),
within a sample  the same for every NCO phase inside a            NCO fraction before the correlators             tracking unit test
                 sample; the loop dithers and stamps are
                 100 ns wrong
S2 Word position A transmit epoch on word 4n and on word   medium Records carry the word position as fraction     ``pps``, ``workload`` (transmit records),
in records       4n+3 get the same count, 150 ns apart            (1/8 chip a word)                               ``rate``
S3 Product scale Shifting the product by 2^-15 leaves a    high   Product shifted by 2^-7 with saturation         ``acq_bins`` low-SNR frame against a
                 peak of at most 32 LSB; at low SNR the                                                           floating-point correlation
                 lag is random
S4 Correlation   A frame 600 samples late and one 424      high   Second half of the segment is zero, only lags   ``acq_bins`` 600/424 case
alias            early peak at the same lag                       0..511 are searched, segment steps 256 chips
S5 Fraction sign A fraction of -0.01 chip stored unsigned  medium One formula, unsigned fraction with carry and   ``fraction`` carry and borrow cases
                 reads as 0.99 chip, 400 ns out                   borrow into the count
S6 Result mix    The host reads frame n's tag and frame    medium Results published together; a read of           ``acq_bins`` read across a publish
                 n+1's lag                                        RESULT_TAG_LO copies the whole set
================ ========================================= ====== ============================================== ============================================
