.. ===========================================================================
.. interface.rst  Pins, formats and registers of Leyburn-DSD
.. ===========================================================================

=====================
Leyburn-DSD Interface
=====================

1 Device
========

Leyburn-DSD converts sixteen channels of TDM PCM into sixteen one-bit DSD
streams. Four TDM ports each bring four 24-bit channels on their own bit clock,
and the device drives one DSD data pin per channel on a separate DSD clock. A
host configures the device and loads its filter table over an SPI target that
is sampled by the core clock. Channel i of the device is slot s of port p, with
i = 4p + s, and it leaves on ``dsd_data[i]``.

The core logic runs on ``core_clk`` (137 MHz). The TDM ports, the DSD output
and the core are mutually asynchronous. The device measures the ratio of each
group's input frame rate to the output frame rate and resamples to it, so the
clocks need no fixed relation. The internal architecture is given in the
Leyburn-DSD Specification.

2 Pins
======

2.1 Signal pins
---------------

Every signal pin passes through a pad cell of the SG13G2 I/O library. The
signal pins are listed in the table below. The pad order along each side, with
the supply pads, is given in the Leyburn-DSD Specification, section 8.

=================================  ===  ====================  =====  =========  ================================================
Pin                                Dir  Pad cell              Side   Clock      Function
=================================  ===  ====================  =====  =========  ================================================
``tdm0_bclk`` .. ``tdm3_bclk``     in   sg13g2_IOPadIn        west   own        Bit clock of port p, up to 24.576 MHz
``tdm0_fsync`` .. ``tdm3_fsync``   in   sg13g2_IOPadIn        west   BCLKp      Frame sync of port p
``tdm0_data`` .. ``tdm3_data``     in   sg13g2_IOPadIn        west   BCLKp      Serial data of port p
``dsd_clk``                        in   sg13g2_IOPadIn        east   own        DSD bit clock, 2.8224 MHz to 12.288 MHz
``dsd_data[7:0]``                  out  sg13g2_IOPadOut16mA   east   DSD_CLK    DSD streams of channels 0 to 7
``dsd_data[15:8]``                 out  sg13g2_IOPadOut16mA   north  DSD_CLK    DSD streams of channels 8 to 15
``core_clk``                       in   sg13g2_IOPadIn        south  own        Core clock, 137 MHz, and the scan clock
``rst_n``                          in   sg13g2_IOPadIn        south  async      Device reset, active low
``spi_sclk``                       in   sg13g2_IOPadIn        south  async      SPI clock, up to 10 MHz
``spi_cs_n``                       in   sg13g2_IOPadIn        south  async      SPI chip select, active low
``spi_mosi``                       in   sg13g2_IOPadIn        south  async      SPI data in
``spi_miso``                       out  sg13g2_IOPadOut4mA    south  CORE_CLK   SPI data out, 0 while ``spi_cs_n`` is high
``test_mode``                      in   sg13g2_IOPadIn        south  static     1 puts every register on ``core_clk`` for test
``scan_en``                        in   sg13g2_IOPadIn        south  SCAN_CLK   1 shifts the scan chains
``scan_in[2:0]``                   in   sg13g2_IOPadIn        south  SCAN_CLK   Scan chain inputs
``scan_out[2:0]``                  out  sg13g2_IOPadOut4mA    south  SCAN_CLK   Scan chain outputs
=================================  ===  ====================  =====  =========  ================================================

In functional use ``test_mode`` and ``scan_en`` must be held at 0, and
``scan_in`` should be tied low. The ``scan_out`` pins are driven by the scan
chains and carry no functional information.

2.2 Supply pads
---------------

The supply pads are given in the table below. Core supply is 1.2 V on VDD and
I/O supply is 3.3 V on IOVDD, which are the nominal voltages of the kit's I/O
library.

=====================  ======  ====  ====  =====  =====  =====
Pad cell               Net     West  East  North  South  Total
=====================  ======  ====  ====  =====  =====  =====
sg13g2_IOPadVdd        VDD     2     2     2      1      7
sg13g2_IOPadVss        VSS     2     2     2      1      7
sg13g2_IOPadIOVdd      IOVDD   1     1     1      1      4
sg13g2_IOPadIOVss      IOVSS   1     1     1      1      4
=====================  ======  ====  ====  =====  =====  =====

2.3 Pin timing
--------------

The clocks at the pins are listed below. Functional timing is closed at the
highest frequency of each clock, which covers every lower rate.

=========  ==============  ==========================  ============================
Clock      Pin             Closed at                   Use
=========  ==============  ==========================  ============================
CORE_CLK   ``core_clk``    137 MHz (7.299 ns)          Core logic
BCLK0..3   ``tdmp_bclk``   24.576 MHz (40.69 ns)       TDM port p
DSD_CLK    ``dsd_clk``     12.288 MHz (81.38 ns)       DSD outputs, 64x and 256x
SCAN_CLK   ``core_clk``    25 MHz (40.0 ns)            Scan shift and capture
=========  ==============  ==========================  ============================

Pin timing is counted from the clock edge at the pin, and every input is
driven by sg13g2_buf_4. The budgets of both modes, with the load on each
output, are given below.

====================================================  ======  =============  ==================  =========  =========  =====
Pins                                                  Mode    Reference      Budget              Min (ns)   Max (ns)   Load
====================================================  ======  =============  ==================  =========  =========  =====
``tdmp_fsync``, ``tdmp_data``                         func    BCLKp rising   Input delay         2.0        18.0
``dsd_data[15:0]``                                    func    DSD_CLK rise   Output delay        -3.0       36.0       10 pF
``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``rst_n``   func    none           Pin to first flop   n/a        5.0
``spi_miso``, ``scan_out[2:0]``                       func    CORE_CLK       Output delay        -3.0       -3.0       5 pF
``scan_in[2:0]``, ``scan_en``, ``test_mode``          func    CORE_CLK       Input delay         0.5        2.0
Every input but ``core_clk`` and ``scan_en``          shift   SCAN_CLK       Input delay         2.0        16.0
``scan_en``                                           shift   SCAN_CLK       Input delay         2.0        12.0
``dsd_data[15:0]``                                    shift   SCAN_CLK       Output delay        0.0        16.0       10 pF
``spi_miso``, ``scan_out[2:0]``                       shift   SCAN_CLK       Output delay        0.0        16.0       5 pF
====================================================  ======  =============  ==================  =========  =========  =====

The DSD output delay of -3.0 ns is the hold requirement of the DAC, so every
``dsd_data`` pin must hold its value for 3 ns after the DSD_CLK rising edge at
the pin. The ``spi_miso`` budget holds the pin for 3 ns after each ``core_clk``
edge and lets it settle up to 3 ns past the edge that follows its launching
edge, both at the pin, and the host samples it on a later SCLK rising edge
(section 5.2). In functional use ``test_mode`` and
``scan_en`` are static.

3 TDM input
===========

3.1 Frame format
----------------

Each port carries one frame of 128 BCLK periods per input sample. A frame holds
four slots of 32 bits, and slot s carries channel 4p + s. Data and FSYNC are
launched by the source on BCLK rising and captured by the device on the next
BCLK rising edge.

The layout of one frame is given below, in BCLK periods from the frame start.

===========  =====  =====================================================
Periods      Slot   Content
===========  =====  =====================================================
0 to 23      0      Sample of channel 4p, MSB first, two's complement
24 to 31     0      Padding, ignored
32 to 63     1      Channel 4p + 1, same layout
64 to 95     2      Channel 4p + 2, same layout
96 to 127    3      Channel 4p + 3, same layout
===========  =====  =====================================================

FSYNC is high during period 0 only, which is the MSB of slot 0. The device
takes a frame start where FSYNC is sampled 1 after it was sampled 0. Frame rates
from 32 kHz to 192 kHz are supported, and BCLK is always 128 times the frame
rate.

3.2 Irregular frames
--------------------

A frame is complete when the 24th bit of slot 3 (period 119) has been
captured, and only complete frames are written to the port's elastic buffer.
The frame reaches the buffer, and is seen in the core, after the BCLK rising
edge that ends period 126; a frame whose BCLK stops before then is written when
BCLK returns. A
frame start before period 119 restarts the frame, and the partial frame is
dropped. A frame start in the padding of slot 3 (periods 120 to 127) keeps the
completed frame and begins the next one. Bits after the 128th are ignored until
the next frame start.

If BCLK stops in the middle of a frame, the frame is completed with the first
bits after BCLK returns, so one corrupted frame can reach the buffer. Because it
completes after a long gap, the core never uses it to admit or pair the port,
and it is skipped.

3.3 Elastic buffer
------------------

Each port writes a buffer of 256 words (64 frames). A frame is written whole or
not at all. At the first slot of a frame the port checks, against the read
pointer that it sees through its synchronizer, that four words are free. If they
are not, the whole frame is dropped and OVERFLOW of the port is set in
PORT_STATUS. The core reads frames only after they are complete in the buffer,
so a frame is never read while it is being written.

A port is LIVE once, after its reset, its frame offset against its group has
been fixed, as described in section 9.1. Only a frame that completes within
8,192 core cycles of the previous one, written or dropped, or of the port's
release for its first frame, admits or pairs a port. A port stops
being LIVE when it is reset, or when neither a frame nor a dropped frame has
completed for 8,192 core cycles (59.8 us). In that case LOST of the port is set,
and the port leaves LIVE 8,194 core cycles after the last completion seen in
the core. The slowest frame rate of 32 kHz completes a frame every 4,281 core
cycles.

A port that is not LIVE discards its oldest frames while its buffer holds 32
frames or more, so that a full buffer never stops the frames that will admit
it. When a port is admitted, the frames it held from before are skipped.

4 DSD output
============

4.1 Format
----------

``dsd_data[i]`` carries the DSD stream of channel i, one bit per DSD_CLK
period, launched on the DSD_CLK rising edge. A 1 is positive full scale. The
output frame rate fs_out is 44.1 kHz or 48 kHz, or a rate of either family, and
CONTROL.DSD_MODE selects the ratio of DSD_CLK to fs_out.

==========  ================  ===========================================
DSD_MODE    DSD_CLK           Range
==========  ================  ===========================================
0 (64x)     64 fs_out         2.8224 MHz (44.1 kHz) to 3.072 MHz (48 kHz)
1 (256x)    256 fs_out        11.2896 MHz (44.1 kHz) to 12.288 MHz (48 kHz)
==========  ================  ===========================================

After the output side leaves reset, the DSD side waits until the output buffer
holds 8 words of 16 bits. It takes the first word at the first DSD_CLK edge at
which it sees 8 words, and from then on one word per edge, bit i of a word on
``dsd_data[i]``. If DSD_CLK stops, the pins hold their last value.

DSD_MODE reaches the output side only while the output side is in reset, so a
new mode takes effect at the next output reset. After ``rst_n`` the mode is 64x,
and a change to 256x is made by writing DSD_MODE and then setting and clearing
OUT_RST.

4.2 Silence pattern
-------------------

A constant level on a DSD pin is a full-scale DC step at the DAC. Wherever the
device has no data it therefore sends the DSD silence pattern, the byte 0x69
sent MSB first (0, 1, 1, 0, 1, 0, 0, 1). There are two sources of the pattern.

The DSD side sends bit (7 - c) of 0x69 on every pin while the output side is in
reset, before the first word after a reset, and in every DSD_CLK period in
which the output buffer is empty (an underrun). The counter c is a 3-bit count
of DSD_CLK rising edges, taken before the edge, that only ``rst_n`` resets, so
the pattern keeps its phase through output resets and underruns. After
``rst_n`` the pins are 0, which is the first bit of the pattern.

A channel whose group is not running is filled with the pattern by the core,
bit 7 - (w mod 8) of 0x69, where w is the core's DSD word count, which restarts
with the output reset. These bits pass through the output buffer like data, so
their phase follows the word count and not c.

An underrun is counted in UNDERRUNS and flagged in STATUS.OUT_UNDERRUN. It is
counted only after the DSD side has started, so the periods before the first
8 words are not underruns. After ``rst_n`` the history clear holds back the
first round while the DSD side has already started, so the output buffer
underruns about 11 times before data flows (bench run B2). OUT_UNDERRUN is
therefore set and UNDERRUNS counts these underruns. A host that
watches for underruns clears both (COUNTER_CTRL.CLEAR and a write of 1 to
OUT_UNDERRUN) when it sets RUN to 1.

4.3 Loss of DSD_CLK
-------------------

The output side generates an output frame event every 64 (64x) or 256 (256x)
DSD_CLK edges. When no event reaches the core for 32,768 core cycles (239 us),
STATUS.OUT_STOPPED is set, and every port is held in reset as described in
section 8. When DSD_CLK returns, the next event clears OUT_STOPPED and the groups
start again. OUT_STOPPED is 0 while the output side is in reset.
At the lowest rate (64x on 44.1 kHz) an event comes every 3,107 core cycles.

5 SPI
=====

5.1 Protocol
------------

The SPI target uses mode 0 (CPOL = 0, CPHA = 0), MSB first. MOSI is sampled on
SCLK rising, and MISO changes after SCLK falling. A transaction begins when
``spi_cs_n`` falls and ends when it rises.

The first byte is the command. Bit 7 is 1 for a read and 0 for a write, and
bits 6:0 are the register address. Any number of 16-bit data frames follow,
MSB first. After each complete frame the address increments by one (0x7F wraps
to 0x00), except at TABLE_DATA (0x06), where it stays. A frame cut short by
``spi_cs_n`` rising is discarded, writes nothing and does not advance the
address.

For a read, the register is sampled when the frame starts, which is right after
the command byte or right after the last bit of the previous frame, and it is
shifted out on MISO during the frame. The first bit appears after the SCLK
falling edge that follows the last bit of the command byte or frame before.
MISO is 0 while ``spi_cs_n`` is high, and it returns to 0 within four core
cycles after ``spi_cs_n`` rises.

A write takes effect in the core cycle after the core detects the frame's 16th
SCLK rising edge.

5.2 Timing
----------

All three SPI inputs pass a two-flop synchronizer at the pad and are sampled by
``core_clk``. The host timing is given below.

===================================================  ===========
Parameter                                            Limit
===================================================  ===========
SCLK frequency                                       10 MHz max
SCLK high time, SCLK low time                        50 ns min
MOSI stable before and after SCLK rising             15 ns min
``spi_cs_n`` falling to first SCLK rising            40 ns min
Last SCLK falling to ``spi_cs_n`` rising             40 ns min
``spi_cs_n`` high between transactions               100 ns min
MISO valid after SCLK falling                        39.5 ns max
===================================================  ===========

The SCLK limits are those of 10 MHz at a 50% duty cycle. MISO changes three to
four core cycles (21.9 ns to 29.2 ns) after the SCLK falling edge reaches the
pin, and it settles at the pin within one core period and 3 ns (10.3 ns) of
the ``core_clk`` edge that launches it. The Out4mA pad into 5 pF and the clock
tree take most of that time. MISO is therefore valid 39.5 ns after the falling
edge, and at 10 MHz the host has about 10.5 ns for the board delay and its own
setup time before the next SCLK rising edge.

6 Registers
===========

6.1 Map
-------

All registers are 16 bits wide. The map is given below. Reads of unlisted
addresses return 0 and writes to them are ignored. Bits not listed read as 0.
Writes to read-only registers are ignored. W1C marks a sticky bit that a write
of 1 clears and a write of 0 leaves alone.

===========  ====================  ========  ========  ==================================================
Address      Name                  Access    Reset     Content
===========  ====================  ========  ========  ==================================================
0x00         ID                    RO        0x4C44    Device identifier
0x01         CONTROL               RW        0x0000    DSD mode and run
0x02         SOFT_RESET            RW        0x0000    Soft resets of each domain
0x03         GROUP                 RW        0x00E4    Group of each port
0x04         OVERRIDE              RW        0x0000    Ratio override of each group
0x05         TABLE_ADDR            RW        0x0000    Coefficient word address
0x06         TABLE_DATA            RW        0x0000    Coefficient word, three accesses
0x07         STATUS                RO, W1C   0x0000    Table, output and engine status
0x08 + 2g    STEP_HI g             RW        0x0000    Override step, bits 31:16
0x09 + 2g    STEP_LO g             RW        0x0000    Override step, bits 15:0
0x10 + g     PHASE g               RW        0x0000    Override start phase
0x14         COUNTER_CTRL          RW        0x0000    Counter clear and freeze
0x15         UNDERRUNS             RO        0x0000    Output underruns
0x16, 0x17   CYCLES_HI, _LO        RO        0x0000    Core cycles
0x18, 0x19   ENGINE_BUSY_HI, _LO   RO        0x0000    Engine 0 busy cycles
0x1A, 0x1B   RESAMPLER_BUSY_HI,    RO        0x0000    Resampler busy cycles
             _LO
0x1C         INSTABILITIES         RO        0x0000    Instability resets
0x1D         PORT_STATUS           RO, W1C   0x0000    Port live, overflow, underflow, lost
0x1E         GROUP_STATUS          RO        0x0000    Group running and reference port
0x20 + p     FILL p                RO        0x0000    Buffer fill of port p in words
0x24 + 2g    STEP_USED_HI g        RO        0x0000    Step in use by group g, bits 31:16
0x25 + 2g    STEP_USED_LO g        RO        0x0000    Step in use by group g, bits 15:0
0x2C         TRIM                  RW        0x0000    Step trim in tracker mode
===========  ====================  ========  ========  ==================================================

Here p is a port (0 to 3) and g a group (0 to 3). Every register is reset by
``rst_n`` only, and the soft resets of section 8 leave the register file as it
is. STATUS reads 0x0002 (CLEAR_BUSY) during the 256-cycle clear that follows
``rst_n``, and 0x000A once the output buffer has underrun (section 4.2).

6.2 Configuration
-----------------

The configuration bits are given below.

==========  =====  ============  ==============================================================
Register    Bits   Name          Function
==========  =====  ============  ==============================================================
CONTROL     0      DSD_MODE      0 = 64x, 1 = 256x, taken at the next output reset
CONTROL     1      RUN           1 = run, 0 = resampler stopped and every port held in reset
SOFT_RESET  3:0    PORT_RST      Port p is held in reset while bit p is 1
SOFT_RESET  4      OUT_RST       The output side is held in reset while 1
SOFT_RESET  5      DP_RST        The datapath is held in reset while 1
GROUP       7:0    GROUP         Bits 2p+1:2p give the group of port p
OVERRIDE    3:0    OVERRIDE      Bit g = 1 puts group g in ratio override
TABLE_ADDR  9:0    TABLE_ADDR    Coefficient word address n, 0 to 1,023
TRIM        15:0   TRIM          Signed step trim in units of 2^-24, tracker mode only
STEP_HI g   15:0   STEP[31:16]   Override step of group g, upper half
STEP_LO g   15:0   STEP[15:0]    Override step of group g, lower half
PHASE g     15:10  K             Override start phase of group g, polyphase index
PHASE g     9:0    MU            Override start phase of group g, fraction between phases
==========  =====  ============  ==============================================================

The soft reset bits are levels and do not clear themselves. The reset value of
GROUP (0xE4) puts port p in group p.

The step is an unsigned fraction with 32 fractional bits. It is the input frame
rate divided by 8 fs_out, which is the advance of the resampler in input frames
per segment (Leyburn-DSD Specification, section 2.1). For example, 192 kHz in
and 48 kHz out give a step of 0.5 (0x80000000). The phase is a 16-bit fraction
of one input sample and becomes bits 31:16 of the group's position at its
start. The two halves of STEP g take effect one at a time, so STEP g is changed
only while group g is stopped or in tracker mode.

6.3 Status
----------

The status bits are given below. RO bits follow the state they show, and W1C
bits are sticky.

=============  =====  ==============  ======  ===================================================
Register       Bits   Name            Access  Set by
=============  =====  ==============  ======  ===================================================
STATUS         0      TABLE_REFUSED   W1C     A table commit or fetch that was refused (7.1)
STATUS         1      CLEAR_BUSY      RO      The clear sequencer is running
STATUS         2      TABLE_BUSY      RO      A table fetch is in progress
STATUS         3      OUT_UNDERRUN    W1C     An underrun at the DSD side
STATUS         4      INSTABILITY     W1C     An instability reset of any channel
STATUS         5      OUT_STOPPED     RO      No output frame event for 32,768 core cycles
STATUS         11:8   UNDERFLOW       RO      Copy of PORT_STATUS bits 11:8
STATUS         15:12  LOST            RO      Copy of PORT_STATUS bits 15:12
PORT_STATUS    3:0    LIVE            RO      Port p is LIVE (3.3)
PORT_STATUS    7:4    OVERFLOW        W1C     Port p dropped a frame because its buffer was full
PORT_STATUS    11:8   UNDERFLOW       W1C     A frame of live port p was missing when its group pulled
PORT_STATUS    15:12  LOST            W1C     Port p had no complete frame for 8,192 core cycles
GROUP_STATUS   3:0    RUNNING         RO      Group g runs
GROUP_STATUS   5:4    REFERENCE 0     RO      Reference port of group 0
GROUP_STATUS   7:6    REFERENCE 1     RO      Reference port of group 1
GROUP_STATUS   9:8    REFERENCE 2     RO      Reference port of group 2
GROUP_STATUS   11:10  REFERENCE 3     RO      Reference port of group 3
=============  =====  ==============  ======  ===================================================

The UNDERFLOW and LOST bits of STATUS are cleared through PORT_STATUS, and a
write to STATUS leaves them alone. When an event sets a sticky bit in the same
cycle as a write of 1 clears it, the bit stays set. A REFERENCE field shows the
lowest-numbered live member of the group, or the lowest-numbered member when
none is live, or 0 when the group has no member.

FILL p gives the fill of port p's buffer in words, from 0 to 256, as the core
sees it (the synchronized write pointer minus the read pointer). STEP_USED g
gives the step that group g uses. In tracker mode this is the measured step
with its fill correction and TRIM, and in override mode it is STEP g.

6.4 Counters
------------

The counters are given below. They count core cycles or core-side events, and
they start at 0 after ``rst_n`` or a CLEAR.

==================  ======  ============  ==========================================================
Counter             Width   At its end    Counts
==================  ======  ============  ==========================================================
UNDERRUNS           16      saturates     DSD_CLK periods with an empty output buffer after start
CYCLES              32      wraps         Core cycles
ENGINE_BUSY         32      wraps         Core cycles in which engine 0 produced a channel-bit
RESAMPLER_BUSY      32      wraps         Core cycles with a tap read or history write
INSTABILITIES       16      saturates     Instability resets, both engines, all channels
==================  ======  ============  ==========================================================

COUNTER_CTRL has two bits. Writing 1 to bit 0 (CLEAR) clears all five
counters when the write takes effect, and the bit reads as 0. Bit 1 (FREEZE)
holds CYCLES, ENGINE_BUSY and RESAMPLER_BUSY while it is 1 and reads back, and
UNDERRUNS and INSTABILITIES keep counting. An event in the cycle of a CLEAR is
not counted. INSTABILITIES adds 2 when both engines report an instability in
one cycle. CYCLES wraps after 2^32 cycles (31.3 s).

A read of CYCLES_HI, ENGINE_BUSY_HI, RESAMPLER_BUSY_HI or STEP_USED_HI g also
captures the low half of the same value in one shared capture register. The
matching _LO address returns the captured half until another _HI register is
sampled or a CLEAR ends the capture, and every other _LO read returns the live
half. Each complete read frame samples the next address (section 5.1), so a
read of the address below a _HI register captures as well. The _HI register must be read
first, in one burst with the _LO register, to obtain one consistent 32-bit
value. The load figure of a run is
100 x max(ENGINE_BUSY, RESAMPLER_BUSY) / CYCLES, read with FREEZE set.

7 Coefficient table and clear
=============================

7.1 Table access
----------------

The resampler uses a symmetric prototype filter p[n] of 2,048 taps, with
n = 64t + k for tap t (0 to 31) and phase k (0 to 63), and p[n] = p[2047 - n].
The device stores words n = 0 to 1,023 of 48 bits. Word n holds p[n + 1] in
bits 47:24 and p[n] in bits 23:0, each a 24-bit two's-complement value with 22
fractional bits (range -2 to +2). The upper half of the filter is read from the
lower half by symmetry, so the host loads only these 1,024 words.

A word is written as follows:

1. Write TABLE_ADDR with n. This also restarts the three-part sequence.
2. Write TABLE_DATA three times, with bits 47:32, 31:16 and 15:0.
3. The third write commits the word to address n and increments TABLE_ADDR
   (1,023 wraps to 0), so the next word can follow at once. A commit starts no
   fetch.

A word is read as follows:

1. Write TABLE_ADDR with n. This starts a fetch of word n, and TABLE_BUSY is 1
   until the word is held, about 5 and at most 8 core cycles later.
2. Read TABLE_DATA three times, which returns bits 47:32, 31:16 and 15:0.
3. When the third part is taken, word n + 1 is fetched (1,023 wraps to 0).
4. When the third read frame completes, TABLE_ADDR increments and word n + 1
   takes the place of word n.

A read burst of TABLE_DATA in one transaction therefore returns consecutive
words, three frames to a word, because the fetch of the next word ends long
before the third frame does. TABLE_DATA reads 0 while TABLE_BUSY is 1. The 100
ns gap between transactions is longer than any fetch, so the first frame after
a TABLE_ADDR write never meets one. TABLE_ADDR moves only when a third frame
completes, and a read frame cut short by ``spi_cs_n`` does not count as one of
the three. Reads and writes of TABLE_DATA count their parts separately, and
each third part moves TABLE_ADDR.

A commit or a fetch is accepted only while all of the following hold:

* CONTROL.RUN is 0, so the resampler is stopped.
* SOFT_RESET.DP_RST is 0 and the datapath reset has been released.
* No clear runs (STATUS.CLEAR_BUSY is 0).

A commit at any other time is refused. The word is not written,
STATUS.TABLE_REFUSED is set, and TABLE_ADDR still increments. A refused fetch
returns 0 and sets TABLE_REFUSED. The fetch of the next word in a burst is
refused in the same way. A fetch that a datapath reset interrupts ends as a
refused one. Every commit or fetch, accepted or refused, takes the
coefficient port for one cycle, so a refused one during a round delays that
round by one cycle and changes no result.

7.2 Clear sequencer
-------------------

After ``rst_n`` the clear sequencer writes 0 to all 256 words of the history
memory and of each of the four coefficient banks, in parallel, in 256 core
cycles. STATUS.CLEAR_BUSY is 1 meanwhile. A datapath reset clears only the
history memory. That clear restarts for as long as the reset is held, so a full
pass of 256 cycles follows the release, and CLEAR_BUSY stays 1 from the reset
until 257 cycles after the release. A loaded table survives DP_RST, so the host
loads the table after every ``rst_n`` and need not reload it after a datapath
reset. No resampler round starts while a clear runs.

8 Resets
========

8.1 Domains
-----------

The device has the reset domains listed below. Each is asserted at once and
released through a reset synchronizer in each clock that it reaches.

==================  ============================================  =================================================
Domain              Reset by                                      Contains
==================  ============================================  =================================================
Port p              ``rst_n``, PORT_RST[p], DP_RST, OUT_RST,      TDM receiver p, both ends of its elastic buffer,
                    CONTROL.RUN = 0, OUT_STOPPED                  its read logic in the core
Output side         ``rst_n``, OUT_RST                            Both ends of the output buffer, the word
                                                                  counter of the core silence pattern
Datapath            ``rst_n``, DP_RST                             Ratio trackers, scheduler, resampler,
                                                                  interpolator, modulator engines
SPI and registers   ``rst_n``                                     SPI target, register file, counters
==================  ============================================  =================================================

In ``test_mode`` every reset, the soft resets included, comes directly from
``rst_n``.

The count of words within a segment belongs to the datapath. After an output
reset alone, segment boundaries therefore need not fall on a multiple of eight
words of the silence-pattern counter, so the phase of the core silence pattern
at a group's start is fixed only when DP_RST and OUT_RST are released
together.

8.2 Each reset alone
--------------------

The effect of each reset, applied alone in the middle of traffic, is given
below.

*Port p.* The TDM receiver of port p ignores its pins and writes nothing, and
both pointers of its elastic buffer are held at 0 with their synchronizers. The
port is not LIVE, and its four channels are fed zeros (without UNDERFLOW) while
its group runs. A reset that meets a pull can start the zeros on the port's
channels one group frame apart. If port p was the reference of a running group, the reference
passes to the lowest-numbered live member, and the group keeps its alignment.
If no member stays live, the group stops and its channels carry the silence
pattern. After release the port is admitted again once its first complete frame
has reached the core, and its frame offset is fixed against the group's current
reference.

*Output side.* Every DSD pin carries the silence pattern from the DSD-side
counter. The interpolator starts no new word, no word is written to or read
from the output buffer, and no underrun is counted. Because every port is in
reset with the output side, every group stops, and RUNNING falls and the
group's channels carry the core silence pattern until the group starts again.
After release the DSD side waits for 8 words, and the groups start again
as their reference buffers fill.

*Datapath.* The trackers, scheduler, resampler, interpolator and engines stop
and lose their state (the interpolator's value, slope and next sample are
zeroed). Every port is held in reset. After release the clear sequencer clears
the history memory in 256 cycles, and the groups start again as in section 9.3.
The output side is not reset, so the output buffer runs empty and every
following DSD_CLK period is an underrun that sends the silence pattern and is
counted. The coefficient table is kept.

*Device reset.* A low level on ``rst_n`` resets every domain and returns every
register to its reset value. After release the clear sequencer clears the
history memory and the four coefficient banks, and the DSD-side silence counter
c restarts at 0. The elastic buffers are not cleared, because their pointers
are reset.

8.3 Transfers during reset
--------------------------

No interface accepts a transfer while the logic behind it is in reset. A TDM
port in reset writes nothing into its buffer, and both ends of the buffer are
held, so no frame can be half written or read. The output side in reset takes
no word from the engines and sends only the silence pattern. A table commit or
fetch while the datapath is in reset is refused (7.1). The SPI target is reset
only by ``rst_n``, so it accepts transactions during every soft reset, and the
register file takes every write. While ``rst_n`` is low the SPI target ignores
its pins and MISO is 0. A transaction must begin with a falling edge of
``spi_cs_n`` after ``rst_n`` has risen.

8.4 First access after a reset
------------------------------

The outcome of an access in the first cycle after each reset ends is given
below.

================  ==============================================================================
Reset that ends   Access in its first cycle
================  ==============================================================================
Port p            An FSYNC pulse sampled in the first BCLK period after the port's reset
                  synchronizer releases starts a frame, and the frame is written to the buffer.
                  It is the first frame of the port. When it is timely (section 3.3), it is
                  the oldest frame that the port holds, and its group's frame 0 under the
                  rule of section 9.3.
Output side       The first word that the engines write is stored, and the DSD side sends the
                  silence pattern until 8 words have arrived. No underrun is counted before then.
Datapath          A register write takes effect. A table commit or fetch is refused and flagged,
                  because the history clear runs for 256 cycles after the release.
``rst_n``         The SPI target accepts a transaction whose ``spi_cs_n`` falls after the
                  release. A table commit or fetch is refused until CLEAR_BUSY falls.
================  ==============================================================================

9 Groups and ratio tracking
===========================

9.1 Groups
----------

Port p belongs to group GROUP[2p+1:2p], and ratio tracker g serves group g. A
group with no member is unused. The reference of a group is its
lowest-numbered live member, and it sets the group's frame timing, fill
measurement and phase.

Group membership (GROUP), OVERRIDE and the override step and phase must be
changed only while the affected group is stopped, by CONTROL.RUN = 0, by DP_RST
or OUT_RST, or with every member port in reset. What a GROUP write does while
ports run is given in section 9.5.

The member ports of a group must lie within half a frame less one BCLK period
(63 BCLK periods) of the lowest-numbered member, leading or lagging. A skew of
exactly half a frame is outside the range, because a port half a frame early
and one half a frame late present the same FSYNC phase. Admission works as
follows:

* The first port of a group with no live member is admitted at its first
  timely frame, with its next read 16 frames behind its newest frame. Ports of
  such a group whose first timely frames complete in the same core cycle are
  admitted together.
* Any other port is paired against the lowest-numbered live member as it
  stands, at that member's next frame completion, or at once when both
  complete in the same core cycle. Its frame is paired with the completion
  that is nearer, and its offset in frames is fixed once. Written and dropped
  frames both count as completions, a dropped one at the time its write would
  have been seen in the core. Admission takes at most one frame period after
  the port's first timely frame, and one frame more when the first frame after
  a reset or a loss is not timely.
* When a lower-numbered port becomes the reference, every other live member is
  paired again against it, and it stays LIVE on its old offset until then.
* An overflow of a live member pairs it again, and an overflow of the
  reference pairs every member again. The member reads the frames that it
  held before the new pairing on its old offset, and takes the new offset
  when the group reaches its first frame written after the pairing. There it
  gives zeros without UNDERFLOW for each frame that it dropped beyond the
  reference, or skips each frame that the reference dropped beyond it. Frames
  written between two such pairings before the group reaches the first can be
  read as many frames apart as the later drops differ.

Frames of all members with the same group frame number are read together, so
identical input on every member gives identical DSD streams. Offsets do not
depend on which port is the reference, so a change of reference moves no read
pointer. While the lowest-numbered member is not live, a port admitted against
a higher reference is aligned only if it lies within the skew range of that
reference. Otherwise it can be one frame off until the lowest member returns
and the members are paired again.

9.2 Ratio tracking
------------------

In tracker mode (OVERRIDE[g] = 0) tracker g counts core cycles over windows
of 16 input frames of the reference (C_in) and of 2 output frames (C_out),
each window following the last without a gap. A window in progress when the
reference changes is dropped. At the end of each input window a serial divider
(32 cycles) gives the measured step floor(C_out x 2^32 / C_in), which
saturates at 0xFFFFFFFF when C_out is not less than C_in. The tracker is valid
from its first division on. Both counters are 18 bits wide and saturate, and a
saturated window is not used. A fill correction holds the reference buffer near
64 words (16 frames), as follows:

* e = FILL(reference) - 64 - frac[31:30] words, clipped to +-64, where frac is
  the group's position
* correction = e x 2^-16 in step units, so at most 2^-10
* step in use = measured step + correction + TRIM x 2^-24, saturated to the
  32-bit range

The measured step is exact to about one core cycle at each end of each window,
so its error is at most step x (2 / C_in + 2 / C_out) + 2^-32. That is 2.63e-4
at 192 kHz in and 48 kHz out, and 4.98e-5 at 48 kHz in and 44.1 kHz out. The
loop is first order, with a time constant of 16,384 segments (42.7 ms on the
48 kHz family and 46.4 ms on the 44.1 kHz family). In steady state the
reference fill settles at 64 + frac[31:30] - TRIM / 256 words, within
2^16 times the step error, which is +-17.2 words at 192 kHz in and 48 kHz out.
The correction cannot cancel a step error beyond 2^-10, so a TRIM beyond
+-16,384 drifts the fill until the buffer overflows or runs empty. After a start
with a full reference buffer the clipped correction takes about 49,000 segments
(130 ms on the 48 kHz family) to reach the target. The step in use is shown in
STEP_USED g.

9.3 Group start
---------------

A group starts at a segment boundary once all of the following hold:

* CONTROL.RUN is 1.
* Its reference is LIVE and its buffer holds at least 16 frames (64 words).
* In tracker mode, the tracker has its first measurement.

In its first round the group takes frame 0, the oldest frame that every LIVE
member holds at the start. After a port reset a member holds frames from the
first timely frame written after the reset, so frame 0 is the latest of these
first frames among the members as they are paired (section 9.1). Taps older
than frame 0 read as 0. The group's channels carry the
core silence pattern until the first segment boundary after that round, and
from that segment on each channel's DSD stream follows the model exactly,
starting from a value of 0.

A running group stops only when none of its members is LIVE, or when RUN is 0
or the datapath or output side is reset, which holds every port in reset.
RUNNING falls within three core cycles of the last member leaving LIVE, and
the group's channels carry the core silence pattern from the next channel
issued. The 64-word fill condition gates the start only. A member that is LIVE
but whose frame is missing when the group pulls gives zeros for that frame and
sets UNDERFLOW, and so on at every pull until the frame due has been written,
however far the group runs ahead. Its buffer is not read meanwhile, so it can
fill and set OVERFLOW. A member whose frame has already been read past gives
zeros without an event.

9.4 Ratio override
------------------

With OVERRIDE[g] = 1 the group uses STEP g as its step and PHASE g as its
position at the start, with no fill correction and no TRIM. The DSD streams are
then a fixed function of the input samples, the table, the step and the phase,
and they can be compared bit for bit with the reference model. In tracker mode
the start phase is 0, and the streams depend on the timing of the clocks.

9.5 GROUP write while ports run
-------------------------------

The device does not refuse a GROUP write while ports run, and the write resets
no port. GROUP takes effect in the core cycle after the write. The resampler
and the running flags of the channels use it at once, and the scheduler one
core cycle later. Every port keeps its LIVE state, its frame offset and its
read pointer, and a moved port is not paired again by the write itself.

The effect on each part of the device is given below.

=================  ==========================================================================
Part               Effect of the write
=================  ==========================================================================
Channels           The channels of a moved port follow the running state of the new group
                   from the next channel issued, so a word in progress can carry both. A
                   channel whose new group does not run carries the core silence pattern.
Resampler          Each pair not yet served in the current round is served with the
                   position, step and pull of its new group. A moved pair keeps the samples
                   that its old group pulled.
Reference          The lowest-numbered live member of each group, one core cycle after the
                   scheduler takes the write. A group whose reference changes drops its
                   tracker window in progress.
Emptied group      A group left with no live member stops as in section 9.3.
Staying members    A member that is not paired again keeps reading the same frames, so its
                   DSD streams continue unchanged.
=================  ==========================================================================

A frame offset is fixed against the frame count of the group in which the port
is admitted, and the port is read at the frame count of its present group plus
that offset, modulo 128 frames. The outcome for a moved port depends on the
group that it joins, as given below.

=================  ==========================================================================
Port joins         Outcome
=================  ==========================================================================
Empty group        The port becomes the reference. The group starts as in section 9.3, with
                   the port's oldest unread frame as its frame 0, and the port's channels
                   carry the pattern and then the model stream from a value of 0.
Own group          A port that returns, as a higher member, to the group in which it was
                   admitted is read at that group's present frame. Frames that it took in
                   the other group give zeros without an event.
Other group        A port admitted in another group (its first admission, or after a reset
                   or a loss there) is read at an offset that is unrelated to this group.
                   Frames not yet received give zeros and set UNDERFLOW at every pull, and
                   the port is not read, so its buffer fills. Frames already passed give
                   zeros without an event, and frames held are read at a lag of whole
                   frames. A reset of the port pairs it against the reference.
Lowest member      The port becomes the reference, and every other live member is paired
                   again against it. With the port's own offset and every member within
                   the skew range, the offsets do not change. With an offset from another
                   group, every other member moves by the same whole number of frames.
=================  ==========================================================================

The overflow of such a port does not pair it again while its buffer stays
full, because pairing waits for a frame that reaches the buffer. The port then
drops every frame and keeps OVERFLOW set.

A moved port whose channels pass between two running groups keeps the
interpolator and loop state of its channels, and its pairs keep their history,
so its DSD streams follow no model stream afterwards. Its channels follow the
model again only after a fresh start in an empty group.

Bench run regroup makes the GROUP writes listed below while every port runs,
in override mode at 192 kHz into 256x on the 48 kHz family, and checks the
outcomes of this section.

======  ==============================  ================================================================
GROUP   Move                            Checked
======  ==============================  ================================================================
0x04    Port 1 to group 1 (tracker)     Port 1 reset there and admitted as reference of group 1
0x00    Port 1 joins group 0            UNDERFLOW of port 1 in two 25 us windows, FILL of port 1 rising
0x00    None, port 1 reset              Port 1 paired in group 0, no flag on any port
0xC0    Port 3 to empty group 3         Group 3 runs with reference 3, DC slots of port 3 on the model
0x00    Port 3 returns                  Group 3 stopped, no flag on any port
0x02    Port 0 to empty group 2         Reference of group 0 passes to port 1, group 2 runs with
                                        reference 0, DC slots of port 0 on the model
0x00    Port 0 returns as lowest        Reference back to port 0, no flag on any port
======  ==============================  ================================================================

Port 2, which stays in group 0 throughout, carries the model streams bit for
bit from the group start to the end of the run, and so does every other port
until it first leaves.

Bench run deskew ends with a sweep of 416 leave-and-return steps on the 44.1
kHz family (176.4 kHz into 256x). In each step GROUP = 0xE4 sends ports 1 to 3
each to its own group in tracker mode, DSD_CLK stops, and GROUP = 0x00 brings
them back at once. The leave moves by one core cycle a step, so that it lands
on every cycle of a segment. Both slots of each pair carry one input, and the
two channels of every pair must stay bit-identical in every period but the 20
after each restart of DSD_CLK. The outcomes of this section that neither run
lists are taken from the RTL and are not checked by a run.

10 Requests that meet
=====================

Where two requests can meet on one register, memory or buffer, the outcome is
given below.

=====================================================  ================================================================
Case                                                   Outcome
=====================================================  ================================================================
Table commit while CONTROL.RUN = 1                     Refused, TABLE_REFUSED set, TABLE_ADDR increments
Table fetch while CONTROL.RUN = 1                      Refused, reads 0, TABLE_REFUSED set
Table commit or fetch during DP_RST or its release     Refused and flagged as above
Table commit or fetch while a clear runs               Refused and flagged, including the 256 cycles after DP_RST ends
Resampler tap reads against SPI table access           Access refused and flagged, the round delayed by one cycle
History write against tap reads                        Cannot meet, because the round places each pair's write in its
                                                       own cycle before that pair's 32 tap reads
TDM write against core read of one buffer word         Cannot meet, because the core reads only complete frames
Register write in the first cycle after a soft reset   Takes effect, because the register file is not in that reset
ends
Register write that sets or clears a soft reset        The request is registered, then the domain's reset asserts at once
                                                       and releases after two edges of the domain's own clock
Event and W1C write on one sticky bit in one cycle     The bit stays set
Event and CLEAR in one cycle                           The counter reads 0, and the event is not counted
TABLE_ADDR write while a fetch runs                    The new fetch replaces the old one
Two groups reaching their start in one segment         Both start at the same segment boundary
Resampler round against a clear                        No round starts while a clear runs
DSD_MODE write while the output side runs              Taken at the next output reset
GROUP write while a group runs                         Taken at once, see section 9.5
=====================================================  ================================================================
