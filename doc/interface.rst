.. ============================================================================
.. interface.rst : ports and registers of Kilkeelo-TTM
.. ============================================================================

=====================================
Kilkeelo-TTM Interface
=====================================

1 Overview
==========

The host sees Kilkeelo-TTM through an SPI target and one interrupt line. The
ADC and the modulator connect on the south-east corner, the TAP and the test
pins on the west edge. This document gives every port and register, with the
outcome wherever two requests meet on one address or resource.

2 Chip Ports
============

The chip has 54 signal pads and 24 supply pads. Outputs use 16 mA pads, and
tdo uses a 16 mA tri-state pad.

============== ===== ======== ===============================================
Port           Dir   Edge     Function
============== ===== ======== ===============================================
clk_core       in    north    120 MHz core clock
rst_n          in    north    chip reset, active low, asynchronous
pps_in         in    north    1PPS from the station clock, rising edge
pps_out        out   north    1PPS generated from the sample count
irq            out   north    interrupt, active high
adc_i[11:0]    in    south    ADC I word; adc_i[3:0] are scan_in[3:0]
clk_adc        in    south    ADC data clock, 20 MHz
adc_q[11:0]    in    east     ADC Q word; adc_q[3:0] are scan_in[7:4]
adc_ovr_i      in    east     ADC I overrange
adc_ovr_q      in    east     ADC Q overrange
mod_chip       out   east     transmit PN chip, 2.5 Mchip/s
mod_epoch      out   east     high during transmit chip 0
mod_tx_en      out   east     transmit enable
spi_sclk       in    west     SPI clock, mode 0, up to 10 MHz
spi_cs_n       in    west     SPI select, active low
spi_mosi       in    west     SPI data in
spi_miso       out   west     SPI data out
tck            in    west     TAP clock, 10 MHz
tms            in    west     TAP mode select
tdi            in    west     TAP data in
tdo            out   west     TAP data out, high impedance outside Shift-DR/IR
trst_n         in    west     TAP reset, active low
scan_en        in    west     scan shift enable
test_mode      in    west     scan test mode
stat[7:0]      out   west     status, or scan_out[7:0] while test_mode and the
                              SCAN_CFG scan-out enable are 1
============== ===== ======== ===============================================

stat[7:0] shows, from bit 0: acquisition ready, acquisition busy, record
valid, MBIST busy, sample FIFO overflow, frame overrun, record overflow and
code lock of channel 0.

ADC inputs are sampled on the rising edge of clk_adc. mod_chip, mod_epoch and
mod_tx_en change after the rising edge of clk_adc. tdo changes on the falling
edge of tck. Every other port is asynchronous.

test_mode is held at 1 through scan shift and capture and is 0 in every
other use. While it is 1, the BIST select pins of every SRAM are held at 0,
so the macros are accessed on their functional ports whatever the MBIST
controller's scan cells hold. MBIST therefore runs only with test_mode at 0.

While test_mode and scan_en are both 1, the memory enable of every SRAM port
is held at 0, so no shift edge reads or writes a macro and every SRAM word
and read output keeps its value through a load. scan_en must fall at least
24 ns before the first capture edge, stay at 0 until the capture window
ends, and rise at least 24 ns before the next shift edge. With test_mode at
0, scan_en has no effect on the memories.

3 SPI Protocol
==============

A frame is 40 bits while spi_cs_n is low, sampled on the rising edge of
spi_sclk, MSB first.

======= ============ ===========================================
Bits    Field        Meaning
======= ============ ===========================================
39      read         1 read, 0 write
38:32   address      word address
31:0    data         write data, or read data on spi_miso
======= ============ ===========================================

spi_miso changes after each falling edge of spi_sclk and carries read data bit
31 from the falling edge after bit 32 of the frame. spi_cs_n must be high for
at least 200 ns between frames. A write takes effect after its last bit, and
a frame cut short writes nothing. A read's side effect takes place when the
address has been received, even if the frame is then cut short. While the
core is in reset, writes are ignored and reads return zero. The core leaves
reset through its synchronizer after rst_n rises, and a frame is taken only if
spi_cs_n falls after the third rising edge of clk_core that follows the rise
of rst_n. An earlier frame is ignored whole.

4 Registers
===========

All registers are 32 bits. Unlisted addresses and bits read as zero and
ignore writes. RW registers reset to zero unless stated. W1C bits are cleared
by writing 1. Registers of channels at or above CHANNELS read as zero. The
chip has CHANNELS = 2, so the registers of channels 2 and 3 and CONTROL bits
7:6 read as zero.

4.1 Register map
----------------

The table lists every register by word address.

========= ================= ====== =====================================================
Address   Name              Access Function
========= ================= ====== =====================================================
0x00      CHIP_ID           RO     0x7713_0001
0x01      CONTROL           RW     enables and the ADC interface reset
0x02      STATUS            RO/W1C state and sticky flags
0x03      IRQ_ENABLE        RW     interrupt mask, bit k selects STATUS bit k (bits 0
                                   to 3 and 8 to 13, the others read zero)
0x04      CAPTURE_NCO       RW     mixer frequency, signed, 20 MHz / 2^32 units
0x05      ACQ_CODE          RW     acquisition code seed and segment start
0x06      TX_CODE           RW     transmit code seed
0x07      PPS_OUT_PHASE     RW     pps_out rising phase, 0..4,999,999 samples
0x08      SAMPLE_COUNT_LO   RO     current sample count [31:0]
0x09      SAMPLE_COUNT_HI   RO     current sample count [39:32] in bits 7:0
0x10      RESULT_TAG_LO     RO     copies the published result set; tag [31:0]
0x11      RESULT_TAG_HI     RO     held tag [39:32]. Bit 8 of the held copy is set by a
                                   RESULT_TAG_LO read once a set has been published
0x12+3b   RESULT_PEAK(b)    RO     held peak of bin b = 0..4 (Doppler b-2), 17 bits
0x13+3b   RESULT_LAG(b)     RO     held lag of that peak, 9 bits
0x14+3b   RESULT_SUM(b)     RO     held sum of magnitudes over lags 0..511, 26 bits
0x21      RECORD_LO         RO     pops the head record; record [31:0]
0x22      RECORD_HI         RO     held record [63:32]
0x40+16c  CH_CODE(c)        RW     channel code seed [9:0], start chip [25:16]
0x41+16c  CH_START(c)       RW     start sample count [31:0], 64 or more after the enable
0x42+16c  CH_CARRIER(c)     RW     initial carrier frequency, 5 MHz / 2^32 units
0x43+16c  CH_CODE_FREQ(c)   RW     initial code frequency offset, 2^-32 half-chip
0x44+16c  CH_GAINS(c)       RW     k1 [3:0], k2 [7:4], kf [11:8], aid [27:12]
0x45+16c  CH_LOCK_THR(c)    RW     prompt envelope threshold for code lock
0x46+16c  CH_STATUS(c)      RO     running [0], code lock [1], carrier lock [2], q [31:16]
0x47+16c  CH_CARRIER_NOW(c) RO     current carrier frequency
0x48+16c  CH_PROMPT(c)      RO     prompt envelope of the last epoch
========= ================= ====== =====================================================

CH_STATUS, CH_CARRIER_NOW and CH_PROMPT read zero after rst_n until the
channel starts. CH_CARRIER_NOW is the carrier frequency in use, which changes
at the advance after sample n + 8 of an epoch at sample n. Clearing a
channel's enable clears its lock bits and keeps q.

4.2 CONTROL
-----------

========= ================ ========================================================
Bits      Name             Function
========= ================ ========================================================
0         acq_enable       acquisition takes frames. Clearing it stops hand-overs,
                           and a frame already handed over completes and is
                           published.
1         adc_reset        resets the ADC interface while set (minimum 400 ns)
2         tx_enable        transmit code and mod_tx_en on
3         code_autostep    advance the acquisition segment by 256 chips a frame
7:4       channel_enable   one bit per tracking channel
========= ================ ========================================================

4.3 STATUS
----------

========= ================ ====== =================================================
Bits      Name             Access Set when
========= ================ ====== =================================================
0         acq_ready        RO     twiddle banks are initialized
1         acq_busy         RO     a frame is being processed
2         record_valid     RO     the record FIFO is not empty
3         mbist_busy       RO     from the rise of the MBIST request to the end of
                                  the run
8         fifo_overflow    W1C    an ADC word found the sample FIFO full
9         frame_overrun    W1C    a frame ended while acquisition was busy
10        record_overflow  W1C    a record found the record FIFO full
11        result_new       W1C    a result set was published
12        mbist_dropped    W1C    an MBIST run stopped a frame that acquisition was
                                  processing or that the frame writer was filling
                                  with acquisition enabled
13        adc_overrange    W1C    a word with adc_ovr_i or adc_ovr_q set arrived
========= ================ ====== =================================================

A flag that is set in the same cycle as a W1C write to it stays set.

4.4 Codes and phases
--------------------

ACQ_CODE holds the G2 seed in bits 9:0 and the segment start chip (0..1022)
in bits 25:16. TX_CODE holds the transmit G2 seed in bits 9:0, and must be
written only while tx_enable is 0. PPS_OUT_PHASE holds a phase in bits 22:0.

5 Ordering Rules
================

The table gives the outcome wherever two requests meet on one address or
resource. Note that capture takes an ADC word two clk_adc edges plus the
sample FIFO's synchronizers after the word is at the pins, because
adc_receiver registers a word at one edge and writes it into the FIFO at the
next. A CAPTURE_NCO write with clk_adc running can therefore take effect one
word earlier or later at the pins, so it is best made together with the ADC
interface reset or with clk_adc stopped.

The word registered at the last edge before clk_adc stops waits in
adc_receiver until the clock returns. A CAPTURE_NCO write made while clk_adc
is stopped therefore applies from the phase after that word, which was at the
pins before the write. A 1PPS record whose sample that word completes appears
only when clk_adc runs again. An ADC interface reset made while clk_adc is
stopped drops that word, so where it completed a sample, that sample is lost
and the next sample carries its count.

================================================ ==============================================
Requests                                         Outcome
================================================ ==============================================
record pushed in the cycle of a RECORD_LO pop    both take effect; a full FIFO accepts the push
record pushed between RECORD_LO and RECORD_HI    RECORD_HI returns the held record; the new one
                                                 stays at the head
RECORD_HI read without a RECORD_LO before it     returns the last held upper half
result published during a result read sequence   held registers keep the old set until the next
                                                 RESULT_TAG_LO read
W1C write in the cycle a flag is set             the flag stays set
MBIST_RUN while acquisition runs                 acquisition stops at the end of its current
                                                 access; the frame is dropped
MBIST_RUN while MBIST runs                       ignored
host write of CH_* while the channel runs        taken at the next start only
host write of ACQ_CODE while a frame is          the new start applies from the next frame
processed
host write of CAPTURE_NCO                        the phase after the first word that capture
                                                 takes after the write advances by the new step
two channels' epochs in one sample               recorded in channel order
epoch, 1PPS and transmit records in one cycle    epoch records first, then 1PPS, then transmit
================================================ ==============================================
