.. ===========================================================================
.. specification.rst  Architecture, floorplan and budgets of Leyburn-DSD
.. ===========================================================================

=========================
Leyburn-DSD Specification
=========================

1 Design
========

1.1 Data flow
-------------

Leyburn-DSD converts sixteen channels of TDM PCM into sixteen one-bit DSD
streams in IHP SG13G2. Four TDM ports each carry four 24-bit channels on their
own bit clock. Every port writes a dual-clock elastic buffer, and the core
reads all four buffers in one 137 MHz clock. Ratio trackers measure the input
frame rate and the output frame rate in core cycles and give each sync group
its resampling step. A polyphase resampler produces every channel at eight
times the output frame rate (8 fs_out), a linear interpolator lifts that to the
DSD rate, and two fifth-order one-bit modulator engines each serve eight
channels in turn. An output buffer crosses into the DSD clock and drives the
sixteen DSD pins. An SPI target, sampled by the core clock, sets modes and
groups and loads the filter table.

What is seen at the pins and registers is given in the Leyburn-DSD Interface.
This document gives the architecture, the floorplan and the budgets behind it.

1.2 Hierarchy
-------------

The chip is implemented flat as one level. The chip top ``leyburn_chip`` holds
the pad cells (``u_pad_<name>``, brackets dropped) and the core ``u_core``
(``leyburn_core``). A hardened partition would add abstract skew and antenna
hazards around the engine state, the SRAM read paths and the core clock tree,
which lie together in the core, and would not shorten the runs at this size.

The units of the core are listed below.

==============================  =====================  ===================  ==============================================
Unit                            Instances              Clock                Function
==============================  =====================  ===================  ==============================================
``tdm_port``                    ``u_tdm0`` .. 3        BCLKp                Slot deserializer, FSYNC detection, frames
``elastic_buffer``              ``u_eb0`` .. 3         BCLKp and CORE_CLK   2P 256x32 SRAM, pointers, Gray synchronizers
``input_scheduler``             ``u_scheduler``        CORE_CLK             Admission, deskew, frame reads, staging
``ratio_tracker``               ``u_tracker0`` .. 3    CORE_CLK             Step measurement and fill correction
``resampler``                   ``u_resampler``        CORE_CLK             History and table SRAMs, two 24x24 MACs
``linear_interpolator``         ``u_interpolator``     CORE_CLK             Value, slope and next sample per channel
``modulator_engine``            ``u_engine0``, 1       CORE_CLK             Fifth-order loop for eight channels
``output_buffer``               ``u_output``           CORE_CLK and DSD     Word FIFO in flops, DSD output registers
``spi_target``                  ``u_spi``              CORE_CLK             SPI mode 0 target
``register_file``               ``u_registers``        CORE_CLK             Configuration, status, counters, table access
==============================  =====================  ===================  ==============================================

The SRAMs, clock gates, clock multiplexers, synchronizers and reset
synchronizers sit behind the wrappers ``sram_1p_256x48``, ``sram_2p_256x32``,
``clock_gate``, ``clock_mux``, ``sync_cell`` and ``reset_sync``. The macro
itself is instance ``u_macro`` inside its wrapper.

2 Units and pipeline
====================

2.1 Segments and rounds
-----------------------

An output frame is one sample period at fs_out. The resampler produces one
sample of every channel per segment of 1/(8 fs_out). In a segment the engines
produce M DSD words, M = 32 at 256x and M = 8 at 64x, and the resampler runs
one round. A segment lasts 356.8 core cycles on the 48 kHz family and 388.3 on
the 44.1 kHz family, in both DSD modes.

In each round the resampler first advances every running group. The group's
position frac is a 32-bit fraction, and frac + step with a carry out means
that the group pulls one input frame. In the first round of a group frac is
set to the start phase, and the group pulls its frame 0. Then the eight
channel pairs are served in order. A pair whose group pulled takes one history
write, and every pair of a running group takes 32 tap cycles. A pair of a group
that does not run takes one cycle and produces 0. A round is therefore at most
8 x 33 = 264 issue cycles plus the pull handshake and the pipeline depth.

The round runs as follows. The round start comes 17 cycles after the segment
boundary, once the interpolator has finished its walk. In the cycle of the
round start every group's position is updated and a group may start or be
retired. A group whose ``group_ready`` falls leaves RUNNING at once, because
rounds stop with the output side, and is retired at the next round start.
The pull request leaves one cycle later, and the scheduler answers 13 cycles
after the request, once the pulled frames are staged. The pairs start in the
cycle after the answer, or at once when no group pulls. The last result leaves
the pipeline 10 cycles after the last issue, and the round is done one cycle
later. A full round with every pair pulling therefore takes 264 + 3 + 13 + 11 =
291 cycles at most, plus one cycle for each table access that falls in it. With
the 17 cycles before the round start this is well inside the 356.8 cycles of
the shortest segment. The resampler unit bench, with a stand-in scheduler that
answers in 0 to 6 cycles, measured full rounds of 282 to 286 cycles, 291 at the
longest with table accesses, and 264 busy cycles per full round (runs sinc64
and ramp256 with their room_always variants, all passed).

The segment boundary comes when the engines have finished word M - 1 and the
round is done. At the boundary the interpolator walks the sixteen channels
through its update (section 2.3), and the next round starts when the walk
ends. No round starts while a clear runs.

The first DSD word of a segment starts at the end of cycle 18 after the
boundary, so a segment lasts at least 18 + 8M cycles, and at least 17 cycles
plus the round, even when the output buffer always has room. The resampler unit
bench with the shared update measured the longest segment at 304 to 306 core
cycles (runs sinc64, ramp256 and their room_always variants, all passed). This
is below the 356.8 cycles of a 256x segment on the 48 kHz family, so the output
buffer gains words in every segment and the engines then wait for room.

2.2 Resampler
-------------

The resampler arithmetic is bit exact, so that the reference model can follow
it. For tap t (0 to 31) the table index is n = 64t + k with k = frac[31:26],
and mu = frac[25:16]. The table word gives c0 = p[n] and c1 = p[n + 1]
(section 3.2). The coefficient is c = c0 + ((c1 - c0) x mu >>> 10), a floor
shift with a 24-bit result. The sample s of tap t is the one pulled t pulls
ago, tap 0 being the newest, and taps older than the group's start read as 0.
The accumulator sums c x s exactly in 54 bits, and the output is
y = saturate_24((acc + 2^21) >>> 22).

Two MACs work on the two channels of a pair in the same cycle. Every SRAM
input comes from a flop and every SRAM output is caught by a flop at the pin
edge with nothing in between (section 9.3). The pipeline is given below, from
the cycle T in which the round controller issues a tap.

======  ======  ======================================================================
Stage   Cycle   Work
======  ======  ======================================================================
Issue   T       Pair and tap chosen, n folded into bank, word, swap and zero flags
Access  T+1     Coefficient macro samples its pin flops
Read    T+2     Coefficient word caught in flops at the macro pins
C1      T+3     Bank select, half swap, zero neighbour, c1 - c0, history pin flops
C2      T+4     Carry-save tree of c0 x 1024 + (c1 - c0) x mu, history access
C3      T+5     Carry-propagate add and shift by 10 give c, history word caught
M1      T+6     Sample masked to 0 before the group's start, carry-save tree of c x s
M2      T+7     48-bit product add, both channels
M3      T+8     Accumulate, starting from the rounding constant 2^21
Out     T+9     Saturate the accumulator shifted by 22, register N for the pair
======  ======  ======================================================================

The history port runs three stages behind the coefficient port, so a sample
meets its interpolated coefficient at the MACs. A table access takes the
coefficient port for one cycle and holds the round controller for that cycle.

2.3 Linear interpolator
-----------------------

The interpolator holds a value A, a slope D (25 bits) and a next sample N for
each channel. During a segment the resampler writes N of both channels of a
pair as the round finishes that pair. At the segment boundary every channel
takes A <= A + D and D <= N - (A + D). DSD word m of the segment (0 to M - 1)
uses u = A + ((D x m) >>> L), with L = 5 at 256x and L = 3 at 64x. Because
every channel moves at the same boundary, channels with identical input see
identical inputs to their loops, whatever the order of the pairs in the round.

The boundary update is shared. A, D and N of the sixteen channels form one
ring, which turns once a cycle for sixteen cycles through a single adder pair
at its head, so the ring ends in channel order again. Outside the walk A and D
form two rings of eight, one for each engine, and N stays in place. Words and
the next round wait for the walk, because the rings are out of channel order
until it ends. The round start and the first word follow the walk (section
2.1). The resampler writes no N between the end of a round and the next round
start, so its writes never meet the walk.

A group's channels hold their loop state at 0 and carry the core silence
pattern until the first boundary after the round that pulled the group's frame
0. At every boundary a channel that is not running takes A <= 0 and D <= N, so
from its first running segment on, a channel's DSD stream is the model's stream
modulator(interpolate(0, y0, y1, ...)), starting from A = 0 and D = y0.

A DSD word starts only when the output buffer has room for it, the output side
is out of reset, the walk has ended and no round start is pending. The issue
stage presents each channel one cycle ahead of its engine update. The core
silence bit of word w is bit 7 - (w mod 8) of 0x69, with w counted from the
output reset, and an output reset stops new words while a word in progress
completes.

2.4 Modulator engine
--------------------

Each engine serves eight channels, one channel-bit per core cycle, so one DSD
word of eight channels takes eight cycles. A channel is issued in the cycle
before its update with its prepared input term, and the same channel may be
issued in consecutive cycles. The update is one register-to-register path:
state flop, eight-way one-hot select, carry-save reduction, final add, clip and
write-back. Each channel bank (five integrators, the run counter and the last
bit) has its own clock gate, enabled by the registered select with SCE on
``scan_en``, so write-back needs no enable multiplexer. The one-hot select is
registered in six copies per channel, plus one for the clock gate, to limit
the fan-out of each copy.

The loop is a fifth-order one-bit CIFB structure with five delaying
integrators. With v = +1 when the stored quantizer bit q is 1 and v = -1
otherwise, the update in full-scale units is as follows:

* x1' = x1 + 2^-11 u - 2^-11 v
* x2' = x2 + x1 - 2^-7 v - 2^-10 x3
* x3' = x3 + x2 - 2^-4 v
* x4' = x4 + x3 - 2^-1 v - 2^-9 x5
* x5' = x5 + x4 - v

The quantizer bit q is the sign of the stored x5 (1 when x5 >= 0), with no flop
of its own, and the DSD bit of an update is q before the update. The noise
transfer function has zeros at z = 1 and at 1 +- j sqrt(g) for the resonator
gains g = 2^-10 and 2^-9, which at 64x on 44.1 kHz places them at 14.0 kHz and
19.9 kHz. Its poles are those of a Butterworth high-pass with an out-of-band
gain of 1.5. The CIFB gains solved for that function were rounded to powers of
two, and the set was chosen among the rounded candidates by sine and DC sweeps
of a floating-point model as the best stable one.

Because every gain is a power of two, each integrator sums at most four
operands (its own state, the shifted previous state or the input term, the
feedback level selected by q, and a resonator term), which is two 3:2 levels.
A resonator term is subtracted as its complement plus 1, and the 1 is folded
into the feedback constant. The sum is W + 2 bits wide and stays below 2^(W+1)
in magnitude at every width from 24 to 32 (model test
``test_sum_fits_two_bits_above_width``). Overflow flags are taken from the top
three sum bits for both values of the carry into bit W - 1, beside the
parallel-prefix adder, and the carry selects them. The clip forces the sum to the ends of the
W-bit range by gates after the add, with no multiplexer.

2.5 Integrator formats
----------------------

Integrator i clips at 2^(K_i - 1) of full scale, with K = (-5, -2, 1, 3, 4),
which is 1/64, 1/8, 1, 4 and 8 of full scale. Full scale is an input of 2^23,
which equals the feedback of integrator 1 and gives 100% modulation (the SACD 0
dB level is 50%). The stored state of a W-bit integrator is
X_i = x_i x 2^(W - K_i), so every shift count below is independent of W. All
shifts are floor shifts.

The integer update of each integrator is given below.

=====  ================  ==================  ===================  ==============  ========
Stage  Own state         Chain term          Feedback (q = 1/0)   Resonator       Operands
=====  ================  ==================  ===================  ==============  ========
1      X1                input term          -/+ 2^(W-6)          none            3
2      X2                X1 >>> 3            -/+ 2^(W-5)          -(X3 >>> 7)     4
3      X3                X2 >>> 3            -/+ 2^(W-5)          none            3
4      X4                X3 >>> 2            -/+ 2^(W-4)          -(X5 >>> 8)     4
5      X5                X4 >>> 1            -/+ 2^(W-4)          none            3
=====  ================  ==================  ===================  ==============  ========

The input term is the 24-bit input shifted left by W - 29 bits, which is a
floor shift to the right below 29. The formats for every legal
INTEGRATOR_WIDTH are given below.

=====  ===========  ==============  ================  ==========  =========================
W      Input term   Input bits      Integrator 1 LSB  Sum width   Clip
=====  ===========  ==============  ================  ==========  =========================
24     u >>> 5      19              2^-29 FS          26          -2^23 to 2^23 - 1
25     u >>> 4      20              2^-30 FS          27          -2^24 to 2^24 - 1
26     u >>> 3      21              2^-31 FS          28          -2^25 to 2^25 - 1
27     u >>> 2      22              2^-32 FS          29          -2^26 to 2^26 - 1
28     u >>> 1      23              2^-33 FS          30          -2^27 to 2^27 - 1
29     u            24              2^-34 FS          31          -2^28 to 2^28 - 1
30     u << 1       24              2^-35 FS          32          -2^29 to 2^29 - 1
31     u << 2       24              2^-36 FS          33          -2^30 to 2^30 - 1
32     u << 3       24              2^-37 FS          34          -2^31 to 2^31 - 1
=====  ===========  ==============  ================  ==========  =========================

At the rated input the peaks of the integrators are 0.44 to 0.66 of their clip
levels, which is about one guard bit per stage. INTEGRATOR_WIDTH is 24, set in
the package and read from there by the model. It was chosen as the width whose
logic cell count lies nearest the planned 31,000, and the throughput does not
depend on it. Run S1 synthesized the whole chip by the flow's settings of the
time (ABC_AREA = 1, Yosys's generic abc pass still on) at three widths, with
the counts below (logic cells without buffers and ties).

=====  ============
W      Logic cells
=====  ============
24     60,256
28     62,077
32     64,313
=====  ============

No width comes within 10% of 31,000. The size comes from the resampler's two
24x24 MACs with their coefficient interpolation (about 16,000 cells), the four
trackers' serial dividers and the scheduler. The synthesis of the final RTL is
given in section 7.1.

2.6 Stability and instability reset
-----------------------------------

The rated input is a DC level of at most 0.65 of full scale or a sine of at
most 0.70 of full scale. At the rated input the loop never clips and never
resets, which the model test ``test_rated_input_never_clips`` checks at
W = 24, 28 and 32 over 16,384 updates each. Sweeps of the model at W = 28 over
65,536 updates found DC stable up to 0.68 and a sine stable up to 0.76, a sine
of 0.78 clipping briefly, and DC of 0.70 or more overloading the loop with
clipping and repeated resets. These sweeps are not part of the repository.

Each channel keeps its last output bit and a 6-bit run counter. An update whose
bit equals the last one counts a repeat, and the 64th repeat in a row (65 equal
bits) is taken as instability. That update writes zero state instead of its
result, still outputs its bit, and pulses ``instability_event`` with
``bit_valid``. The longest repeat count seen in the model sweeps of a stable
loop is 21 (DC 0.68), and a clipped unstable loop gives counts of 100 to 136. A held update
(``issue_active`` = 0) writes zero state, clears the run counter, sets the last
bit to the stored q and outputs the silence bit. After ``rst_n`` the state is 0
(so q = 1), the run counter 0 and the last bit 0. After an overload burst of
4,000 updates (sine 0.95) and a return to a sine of 0.5, the loop neither clips
nor resets from 2,000 updates after the return on (model test
``test_recovers_after_overload``).

The in-band SQNR of the model with a 1 kHz sine at 0.5 of full scale, over a
20 kHz band with a Hann window, is given below. The 256x figure at W = 28 is
close to the 117.0 dB of the unquantized loop, so at W = 28 and above the loop
limits the noise and not the width.

=========================  =====================  ==========  ==========  ==========
Rate                       Updates                W = 24      W = 28      W = 32
=========================  =====================  ==========  ==========  ==========
64x on 44.1 kHz            65,536                 106.5 dB    109.1 dB    108.6 dB
256x on 44.1 kHz           262,144                109.2 dB    116.6 dB    116.7 dB
=========================  =====================  ==========  ==========  ==========

The W = 28 figures at both rates and the W = 24 figure at 64x come from the
model tests ``test_sqnr_64x``, ``test_sqnr_256x`` and ``test_sqnr_24_bit_64x``
(pytest with ``-s``, which prints them), from one run of
``pytest -s model/tests/test_engine.py`` in which all 34 tests passed. The
other three are from exploration runs of the same model, which are not part
of the repository. At the chosen
width of 24 the figures are 106.5 dB at 64x and 109.2 dB at 256x, so at 256x
the width and not the loop limits the noise.

2.7 Input scheduler and ratio trackers
--------------------------------------

The scheduler admits each port after its reset, deskews it against its group,
reads whole frames from the buffers of every member when the group pulls, and
stages the samples for the resampler. It keeps one group frame counter G for
each group, and member p reads its frame G + offset(p). The offsets do not
depend on which port is the reference, so when the reference is lost or reset
and passes to the lowest-numbered live member, no read pointer moves and the
group keeps its alignment. A port is LIVE only after its frame offset is fixed,
and the rules of admission, LIVE and LOST are given in the Leyburn-DSD
Interface, section 9.1.

The scheduler raises ``group_ready`` for a group that has not started when its
reference is LIVE, its tracker is valid (always in override) and the reference
holds at least 64 words. Once the group has started, ``group_ready`` stays high
while any member is LIVE, so the fill condition gates only the start and a fill
that dips below 64 words under the fill loop never stops a running group.

The pull runs in thirteen cycles. At a start, steps 1 and 2 place frame 0 on
the latest of the members' oldest frames, each taken relative to the
reference's. Step 3 forms each port's wanted frame, and step 4 compares it with
the frames held. A held frame is read in steps 5 to 8 (one word per cycle, the
sample two cycles after the read enable), a missing frame of a live port gives
zeros and an underflow, and a port that is not live gives zeros without an
event. Frame numbers are 7 bits wide, so once a frame is missing the port
counts, in 8 saturating bits, how far the frame due runs ahead of its newest
frame, and stays missing until that count shows the frame written. A new read
offset moves the frame due, and the count with it, so a member that is paired
again at every overflow of a starved reference stays missing, and only a GROUP
write that moves the port itself ends the count. The staged
samples then stay unchanged until the next pull, because the resampler reads
them during the whole round.

Pairing times the gaps between completions of the member and of the reference,
the lowest live member registered one cycle behind LIVE. A timely frame that
finds no reference ready is taken again one cycle later, which covers a port
whose first frame follows another's admission by one cycle. A dropped frame's
overflow toggle reaches the core five BCLK periods before a written frame's
pointer would, so each port counts a drop as a completion 5/128 of the gap
since its previous completion after the drop's event. That gap is the frame
period less the delay itself, so the delay falls short by 5/128 of itself,
about 0.2 BCLK periods. The loss time-out still runs from the undelayed events.
A live member paired again after a drop keeps a second offset for the frames
that it already holds, and moves to the new one when the group reaches the
first frame written after the pairing. The member is then read at every pull
until that frame, so a member that has dropped more than the reference holds
less and drops less at its next checks. A pairing after a takeover corrects
every held frame and moves at once.

The tracker of group g counts core cycles over 16 input frames of the
reference (C_in) and over 2 output frames (C_out), divides them serially into
step_meas = C_out / C_in, and adds a fill correction and the trim:

* e = fill(reference) - 64 - frac[31:30] words, clipped to +-64
* step_used = step_meas + e x 2^-16 + TRIM x 2^-24

A round consumes 4 x step words of the reference buffer on average, so a step
error decays with a time constant of 2^16 / 4 = 16,384 segments, without
overshoot, and an error of the step by 2^-16 moves the steady fill by one word.
The counts are exact to one core cycle at each end of each window, which gives
the step error and the fill bound of the Leyburn-DSD Interface, section 9.2.
The correction reaches its limit of 2^-10 at e = 64 words, so a TRIM beyond
+-16,384 or a larger step error drifts the fill until a buffer overflows or
runs empty.

2.8 Output buffer
-----------------

The output buffer holds 16 words of 16 bits in core-clock flops, bit i being
channel i, with 5-bit Gray pointers registered at their source and a two-flop
synchronizer at each end. Engine 0's channel number indexes the bits of both
engines, and a word is pushed with channel 7. The core side raises ``room``
while the stored words plus the word in assembly are fewer than 14, so the
engines start a word only when it will fit. The DSD side starts after 8 words
have arrived following an output reset and then reads one word per DSD_CLK
period. An empty buffer at a read gives the silence pattern for that period
and one underrun.

Six delay cells (sg13g2_dlygate4sd3_1) follow each DSD output register before
its pad. Each adds about 0.3 ns at the fast corner and about 0.6 ns at the slow
corner (Liberty, light load), and the flow must keep them (dont_touch). Four
cells left the placed output hold 0.41 ns short at the fast corner in run P1.

After ``rst_n`` the output side starts while the history clear still holds the
first round, and in the bench (run B2) the output buffer underruns about 11
times before data flows. OUT_UNDERRUN is therefore set and UNDERRUNS counts
these underruns, and a run that measures underruns clears both when it sets RUN
= 1. The workload run does so (section 10).

The output side also sends an output frame event to the trackers, a toggle
every 64 (64x) or 256 (256x) DSD_CLK edges from a counter that only the output
reset resets. The core declares the output stopped when no event arrives for
32,768 core cycles. DSD_MODE reaches the DSD side and the interpolator through
a core flop (``dsd_mode_held``) that follows CONTROL.DSD_MODE only while the
output side is in reset, which makes it a static crossing. A change of
DSD_MODE therefore takes effect at the next output reset.

2.9 Clock gating
----------------

Register groups that load seldom sit behind clock gates on CORE_CLK. Each
gate is a ``clock_gate`` (sg13g2_slgcp_1) with its test enable on
``scan_en``. Its enable is the OR of every condition that loads a flop of
the group. Each gate of release 1.1 is also open while the reset of its
flops is asserted, apart from those of the output words and the
accumulators, whose flops have no reset. Where the gate holds the value, the
hold multiplexer is removed. The 57 gates are listed below with the enable duty
on the workload run of release 1.0.1 (run PM1, after reset). Where a gate
merges several groups of PM1, the range of their duties is given.

==================================  =====  ======  ===============================================  ==============
Group                               Gates  Flops   Enable                                           Duty (PM1)
==================================  =====  ======  ===============================================  ==============
Engine channel banks                16     2,032   Registered select of the bank                    0.089
Interpolator value and slope rings  1      784     ``turn``, an issue or a walk step                0.757
Interpolator N of each pair         8      384     Resampler write of the pair, or the walk         0.068
Output buffer words                 16     256     Push into that word                              0.006
Register-file access group          1      447     Register write or read, table commit or fetch    0 to 0.001
Tracker windows                     4      176     Frame event of either side, reference change     0 to 0.001
Tracker dividers                    4      424     Division running or starting                     0 to 0.001
Scheduler staging slots             4      384     Pull step of the slot                            0.001
Resampler phases                    1      128     Round start                                      0.001
Resampler accumulators              1      106     Tap token at the accumulate stage                0.239
Resampler results                   1      51      Last token of a pair                             0.023
==================================  =====  ======  ===============================================  ==============

In release 1.2 (run R10) the gates held 5,172 of the 9,107 flops. The 16
engine bank gates date from release 1.0 and the other 41 from release 1.1.
Each tracker has one window gate (44 flops) and one divider gate (106 flops),
and each staging slot holds one sample of every port (96 flops). Outside the
input scheduler and the round controller's group registers, which release
1.3 changes on purpose, the function is that of release 1.0.1 bit for bit in
functional mode. ``make bitexact`` proves it on the RTL with those parts cut
in both cores (run BX1 on 372111c: 754 of 754 registers matched by name,
clock and reset, and 16,993 of 16,993 points proven). The proof covers
neither the cut parts, scan mode nor the timing of the gates, which section
9.6 gives.

3 Memories
==========

3.1 Instances
-------------

The nine SRAMs are kit macros, used at full size. They are listed below with
their sizes from the kit LEF.

============================  ===================================  ================  ===========  ======================================
Instance                      Macro                                Size (um)         Area (um2)   Use
============================  ===================================  ================  ===========  ======================================
``u_eb0`` .. ``u_eb3``        RM_IHPSG13_2P_256x32_c2_bm_bist      702.83 x 136.97   96,266.6     Elastic buffer of port p
``u_hist``                    RM_IHPSG13_1P_256x48_c2_bm_bist      596.48 x 118.78   70,849.9     Histories of the eight channel pairs
``u_coef0`` .. ``u_coef3``    RM_IHPSG13_1P_256x48_c2_bm_bist      596.48 x 118.78   70,849.9     Bank B of the folded table
============================  ===================================  ================  ===========  ======================================

The nine macros cover 739,316 um2. The BIST ports are tied off, A_DLY (and
B_DLY) are tied to 1, and the bit masks are all ones. Port A of each elastic
buffer is written on BCLKp, and port B is read on CORE_CLK. Every signal pin
of both macros is on one long edge (south in R0), and the supply pins are on
Metal4.

An elastic buffer word is {8'b0, sample[23:0]}, and frame f of the buffer
occupies words 4f to 4f + 3 in slot order. The history memory holds 32 samples
for each of the eight pairs, two 24-bit samples a word (channel 2q in bits
23:0 and 2q + 1 in bits 47:24), with a circular head for each pair.

3.2 Coefficient fold
--------------------

The prototype p[n] has 2,048 taps, indexed n = 64t + k for tap t and phase k,
and it is symmetric, p[n] = p[2047 - n]. Word n (0 to 1,023) holds p[n + 1] in
bits 47:24 and p[n] in bits 23:0, so the interval from phase 63 of one tap to
phase 0 of the next is one word like any other. The read of index n is given
below.

===================  =====================  ============  ============
Index n              Word read              c0            c1
===================  =====================  ============  ============
0 to 1,023           n                      bits 23:0     bits 47:24
1,024 to 2,046       2046 - n               bits 47:24    bits 23:0
2,047                0                      bits 23:0     0
===================  =====================  ============  ============

Word n lives in bank ``u_coef{n[9:8]}`` at address n[7:0]. As an example,
n = 1,500 (tap 23, phase 28) reads word 546, whose high half p[547] equals
p[1500] and whose low half p[546] equals p[1501]. Only the last index has no
neighbour, and 0 is used there because the filter ends at that tap.

3.3 Clear
---------

After ``rst_n`` a sequencer writes 0 to all 256 words of ``u_hist`` and of each
coefficient bank in parallel, which takes 256 core cycles. A datapath reset
clears only ``u_hist``, and while the datapath is held in reset the clear
restarts at address 0, so one full pass always follows the release. The
resampler unit bench measured the end of that clear 257 cycles after the
release. A loaded table therefore survives a datapath reset, and no round
starts while a clear runs. Table access is refused while the resampler runs,
the datapath is in reset or a clear runs (Leyburn-DSD Interface, section 7.1),
so a table access never changes the data of a round. A refused access still
takes the coefficient port for one cycle and delays the round by that cycle.

4 Clocks and modes
==================

4.1 Clocks
----------

The clocks are listed below. The SDC names are fixed.

=========  ==========================  =========  ==============  ==============  ===================================
Clock      Port                        Period     Setup uncert.   Hold uncert.    Source
=========  ==========================  =========  ==============  ==============  ===================================
CORE_CLK   ``core_clk``                7.299 ns   0.22 ns         0.05 ns         Board oscillator, south, westmost
BCLK0..3   ``tdm0_bclk`` .. 3          40.69 ns   1.221 ns        0.05 ns         Each source's receiver, west
DSD_CLK    ``dsd_clk``                 81.38 ns   2.442 ns        0.05 ns         DAC clock, east
SCAN_CLK   ``core_clk``                40.0 ns    1.2 ns          0.05 ns         Tester, shift mode only
=========  ==========================  =========  ==============  ==============  ===================================

All functional clocks are mutually asynchronous. DSD_CLK is constrained at
12.288 MHz, which covers every lower rate and 64x. A ``clock_mux`` at the root
of each BCLK and of DSD_CLK selects ``core_clk`` when ``test_mode`` is 1, so in
test every register is on the one test clock. Every clock gate is the kit's
gate with a test enable (sg13g2_slgcp_1, SCE driven by ``scan_en``), and all
57 of them (section 2.9) are on CORE_CLK.

4.2 Modes
---------

Timing is closed in the two modes given below, at the slow corner with OCV for
setup and hold and at the fast corner for hold.

=======  =============  ===========  =============  =====================================================
Mode     ``test_mode``  ``scan_en``  Clocks         Exceptions
=======  =============  ===========  =============  =====================================================
func     0              0            CORE_CLK,      Crossings only (section 6)
                                     BCLK0..3,
                                     DSD_CLK
shift    1              free         SCAN_CLK       None
=======  =============  ===========  =============  =====================================================

In shift ``scan_en`` is left free, so both the shift paths and the capture
paths are timed on SCAN_CLK. A functional crossing is then a path inside one
clock, and it is timed as an ordinary path with its hold repaired, because an
exception there would hide a capture failure.

DSD_MODE reaches the output side only during an output reset (section 2.8).
Group membership and the override settings change only while the affected
group is stopped. No setting reaches the BCLK domains, and the DSD domain sees
only the held DSD_MODE, which is static while that domain runs.

5 Resets
========

The reset input ``rst_n`` is asserted asynchronously and released through a
``reset_sync`` in each clock that it reaches, which releases after two edges of
that clock. The register file adds a soft reset for each domain. Each soft
reset request is registered in a core flop, so that no decode glitch can reach
an asynchronous clear, and it combines with ``rst_n`` in front of the domain's
synchronizers. A port reset and the output reset each cover both ends of their
buffer, through a synchronizer in each of the two clocks. The reset nets are
listed below.

======================  ======================  ===========  =============================================  ======================================================
Net                     Synchronizer            Clock        Asserted by                                    Resets
======================  ======================  ===========  =============================================  ======================================================
``por_n``               ``u_por_sync``          CORE_CLK     ``rst_n``                                      SPI target, register file, clear sequencer, table
                                                                                                            access, SRAM pin flops, soft reset requests
``dsd_por_n``           ``u_dsd_por_sync``      DSD root     ``rst_n``                                      Silence counter and DSD output registers
``output_rst_n``        ``u_output_sync``       CORE_CLK     ``rst_n``, OUT_RST                             Output buffer core side, interpolator word sequencing
``dsd_rst_n``           ``u_dsd_output_sync``   DSD root     ``rst_n``, OUT_RST                             Output buffer DSD side, output frame counter
``datapath_rst_n``      ``u_datapath_sync``     CORE_CLK     ``rst_n``, DP_RST                              Scheduler, trackers, resampler rounds, interpolator,
                                                                                                            engines
``port_rst_n[p]``       ``u_port{p}_sync``      CORE_CLK     ``rst_n``, PORT_RST[p], DP_RST, OUT_RST,       Read side of ``u_eb{p}``, port p in the scheduler
                                                             RUN = 0, output stopped
``bclk_rst_n[p]``       ``u_bclk{p}_sync``      BCLKp root   as ``port_rst_n[p]``                           ``u_tdm{p}``, write side of ``u_eb{p}``
======================  ======================  ===========  =============================================  ======================================================

The effect of each reset applied alone is given below. The behaviour at the
pins is given in the Leyburn-DSD Interface, section 8.

============  ==============================================================================
Reset         Effect when applied alone
============  ==============================================================================
Port p        Port p writes nothing, both pointers and their synchronizers are held at 0,
              the port is not LIVE and its channels get zeros. The reference of its group
              passes to the next live member. After release the port is admitted and
              deskewed again.
Output side   Both ends of the output buffer and the word sequencing are held. Every pin
              carries the DSD-side silence pattern. Every port is held too, so every group
              restarts after release.
Datapath      Trackers, scheduler, resampler, interpolator and engines are held and lose
              their state, and every port is held. After release ``u_hist`` is cleared, and
              the table is kept. The output buffer runs empty, so the DSD side underruns.
``rst_n``     Everything is reset, and the history and the four coefficient banks are
              cleared.
============  ==============================================================================

Holding both ends of every elastic buffer whenever the datapath or the output
side is stopped or in reset, or DSD_CLK is lost, keeps the buffers from
overflowing while nothing reads them. Every group is then admitted and
deskewed again when it restarts. In ``test_mode`` the chain and the output of
every reset synchronizer come directly from ``rst_n``, so no shifted register
bit can reset a domain during the shift.

6 Crossings
===========

Every crossing is one of the schemes listed below. In func each crossing path
has a ``set_max_delay`` of 5 ns with ``-ignore_clock_latency`` and a hold false
path, which is allowed because the two clocks are asynchronous. In shift there
is no crossing exception (section 4.2).

=================================================  ========  ====================================================
Crossing                                           Count     Scheme
=================================================  ========  ====================================================
Elastic buffer write pointer, BCLKp to core        4 x 9     Gray, two-flop synchronizer
Elastic buffer read pointer, core to BCLKp         4 x 9     Gray, two-flop synchronizer
Output buffer write pointer, core to DSD           5         Gray, two-flop synchronizer
Output buffer read pointer, DSD to core            5         Gray, two-flop synchronizer
Output buffer words, core to DSD                   16 x 16   Qualified by the synchronized write pointer
Frame events, overflow, output frame, underrun     toggles   Toggle and two-flop synchronizer
Configuration into BCLK and DSD domains            static    Static while the domain runs, or synchronized
Soft resets into every domain                      levels    Through the domain's ``reset_sync``
SPI pins and ``rst_n``                             4         Two-flop synchronizer at the pad, 5 ns from the pin
=================================================  ========  ====================================================

A Gray launch register drives the first synchronizer stage directly. The
write pointer of an elastic buffer is registered one BCLK period after its
word is written, so a word is in the array one period before the core can see
it. The scheduler may move a read pointer by several words at once, so the read
side steps its crossing copy by one word per core cycle towards it, and the
Gray bus still changes one bit at a time. The write side therefore sees a read
pointer that lags, which is safe.

Both ends of each Gray bus sit together. All signal pins of an elastic buffer
face one channel, so the write side and the read side of a port, with both
Gray buses, are placed in that channel. The spread of each of the ten Gray
buses (bit-to-bit arrival at the first synchronizer stage, launch clock
included) must be at most 1.0 ns and its delay at most 5 ns, on the signed-off
database at the slow and the fast corner.

The spread and delay of the ten Gray buses were measured by the own Gray
check (``flow/gray_check.tcl``) on the final database of run R9 with the
sign-off extraction, each bit from its launch register's clock pin to the D
pin of its first synchronizer flop. The figures are given below.

===========================  ====  ===========  ==========  ===========  ==========
Bus                          Bits  Slow spread  Slow delay  Fast spread  Fast delay
===========================  ====  ===========  ==========  ===========  ==========
``u_eb0`` write pointer      9     0.426 ns     0.462 ns    0.148 ns     0.184 ns
``u_eb1`` write pointer      9     0.399 ns     0.420 ns    0.157 ns     0.169 ns
``u_eb2`` write pointer      9     0.545 ns     0.652 ns    0.201 ns     0.244 ns
``u_eb3`` write pointer      9     0.829 ns     0.914 ns    0.264 ns     0.319 ns
``u_eb0`` read pointer       9     0.474 ns     0.427 ns    0.206 ns     0.172 ns
``u_eb1`` read pointer       9     0.413 ns     0.388 ns    0.184 ns     0.159 ns
``u_eb2`` read pointer       9     0.436 ns     0.391 ns    0.200 ns     0.160 ns
``u_eb3`` read pointer       9     0.425 ns     0.385 ns    0.187 ns     0.157 ns
Output buffer write pointer  5     0.515 ns     0.507 ns    0.236 ns     0.213 ns
Output buffer read pointer   5     0.875 ns     1.064 ns    0.367 ns     0.441 ns
===========================  ====  ===========  ==========  ===========  ==========

Every bus meets both limits in run R9. The widest spread is 0.875 ns, on
the output buffer read pointer at the slow corner, and the longest delay
1.064 ns on the same bus. The sign-off crossings check passes with 9 of 9
items (run SO10). In run G1, the first gated layout, the output
buffer write pointer spread 1.131 ns at the slow corner, because its launch
clock CORE_CLK had 1.004 ns of skew there (section 7.4). It spreads 0.515 ns
in run R9.

7 Floorplan
===========

7.1 Core and die
----------------

The die is square. The outline was fixed at RTL freeze and is written into
the flow as fixed values, so later runs keep the die, the pad ring and every
macro where they are. The core side S was set for 52% utilization at the
floorplan, counted as the standard cell area after scan replacement A_cells
plus the macro area A_macro, over the core area S^2 inside the core ring::

    S = ceil(sqrt((A_cells + A_macro) / 0.52))

A_macro is 739,316 um2 from the kit LEF (section 3.1). A_cells comes from the
flow's synthesis of the frozen RTL with scan replacement (run P4, the RTL of
every later run). That synthesis, with SYNTH_ARGS = -noabc (section 9.1),
gives 57,038 logic cells, among them 9,107 flops and 16 clock gates. The
synthesis buffers and ties are removed at the floorplan. Two area changes
preceded it. The interpolator's shared boundary update (section 2.3) cut that
unit from 13,085 to 6,348 logic cells, and Baugh-Wooley multiplier trees
reduced by column cut the resampler from 17,613 to 16,325 logic cells, both in
unit synthesis. The frozen outline is given below.

=============================================  ==========================================
Quantity                                       Value
=============================================  ==========================================
A_cells, after scan replacement                1,031,352 um2
A_macro                                        739,316 um2
Target utilization                             52%
Core side S                                    1,846 um
Core box as given                              (355, 355) to (2201, 2201) um
Core box on the row grid (frozen)              (355.20, 355.32) to (2200.80, 2199.96) um
Die side D = S + 710 um (frozen)               2,556 um
Utilization at the floorplan                   52.01%
Change of S per 100,000 um2 of cells           about 52 um
=============================================  ==========================================

The rows snap the core box to the 0.48 um site width and the 3.78 um row
height, so the core is 1,845.60 um wide and 1,844.64 um high. The floorplan
check holds every run to the frozen die and core box and fails on any other
outline. A later RTL change therefore moves the utilization, not the outline.
The core is larger than the planned side of 1,550 to 1,650 um, because the
logic is about 1.8 times the planned 31,000 cells.

Release 1.1 keeps the outline. Its RTL synthesizes to 55,222 logic cells
(sign-off's count, run SO10, against 56,926 in run SO9), with the same 9,107
flops and 57 clock gates. The removed hold multiplexers lower the
utilization at the floorplan to 51.10% (run R9, 57.83% at the end without
fill). The utilization check
therefore fails only on a figure more than half a point above the 52% that
sized the core.

The die adds to the core, on each side, the seal ring allowance (70 um) and the
bond pad (70 um) of the flow's pad ring settings, the pad height (180 um, the
sg13g2_IOPadIn and sg13g2_Corner LEF), and a core margin of 35 um for the core
ring and the supply connections from the pads, so D = S + 2 x 355 um. The core
ring needs 4.5 um of offset, two conductors of up to 10 um and 2 um of spacing,
26.5 um in all, which leaves 8.5 um inside the margin.

A side between its two corner cells is D - 640 um long, 1,916 um at the
frozen die. The longest sides (west and south) have 18 pads of 80 um, 1,440
um, which leaves 476 um for pad fillers. The pad ring fits any core side of
1,370 um or more.

7.2 Macro placement
-------------------

The SRAMs block Metal1 to Metal4, and only Metal5 crosses them. They are
therefore placed in tiers along the south and north edges, in pairs whose pin
edges face a shared channel, and the logic occupies a central band that runs
west to east with the data. The elastic buffers form the west column and the
resampler memories the east column. The placement is given below in core
coordinates (origin at the southwest corner of the core). The north tiers
are placed from the core height, 1,844.64 um in the frozen outline.

============  ===========  ===========  ================  ==============================
Macro         Orientation  Pins facing  Lower left (um)   Placed
============  ===========  ===========  ================  ==============================
``u_eb0``     MX           north        80, 0             south edge
``u_eb1``     R0           south        80, 266.97        above channel A (130 um)
``u_eb2``     MX           north        80, S - 403.94    below channel B (130 um)
``u_eb3``     R0           south        80, S - 136.97    north edge
``u_coef0``   MX           north        863, 0            south edge
``u_coef1``   R0           south        863, 238.78       above channel C (120 um)
``u_hist``    MX           north        863, 377.56       back to back on ``u_coef1``, 20 um
``u_coef2``   MX           north        863, S - 357.56   below channel D (120 um)
``u_coef3``   R0           south        863, S - 118.78   north edge
============  ===========  ===========  ================  ==============================

The east column starts at x = 863 um, which is the 80 um west corridor, the
702.83 um width of an elastic buffer and an 80 um corridor between the
columns. The east column ends at x = 1,459.5 um, which leaves a band of about
386 um along the east edge at S = 1,846 um.

7.3 Channels, corridors and regions
-----------------------------------

The channels and corridors are listed below.

==============  ==============================  ==========  ===================================================
Space           Between                         Width       Holds
==============  ==============================  ==========  ===================================================
Channel A       ``u_eb0`` and ``u_eb1``         130 um      Ports 0 and 1, both ends of their buffers
Channel B       ``u_eb2`` and ``u_eb3``         130 um      Ports 2 and 3, both ends of their buffers
Channel C       ``u_coef0`` and ``u_coef1``     120 um      Pin registers of banks 0 and 1
Channel D       ``u_coef2`` and ``u_coef3``     120 um      Pin registers of banks 2 and 3
West corridor   core edge and the buffers       80 um       CORE_CLK trunk, south pad signals
Mid corridor    the two columns                 80 um       Routing between the band and the tiers
==============  ==============================  ==========  ===================================================

Ports 0 and 1 lie in channel A and ports 2 and 3 in channel B, beside their
west pads, so each Gray bus stays inside one channel. The MACs and the
coefficient interpolation sit on the north pin edge of ``u_hist``. The engines
and the interpolator occupy the centre of the band, the scheduler and the
trackers its west part, and the output buffer the east band beside the DSD
pads. The SPI target and the register file sit at the south edge near their
pads. The global placement density target of 0.60 lies well above the average
utilization, so that the logic stays clustered near its macros.

The channels carry the routing without overflow. In run R9 global routing
ended with no overflow on any layer, using 18.23% of the routing resource,
and detailed routing converged to no violation. The routed wire is given
below by layer (run SO10).

=========  ==============
Layer      Wire length
=========  ==============
Metal1     0 m
Metal2     1.072 m
Metal3     1.442 m
Metal4     0.847 m
Metal5     0.421 m
Total      3.782 m
=========  ==============

The route has 484,338 vias (run SO10), and no signal wire lies above Metal5
(own check of run R9).

The macros, channels and regions are those of release 1.0, whose routed
layout is shown in the README.

7.4 Clock distribution
----------------------

CORE_CLK enters at the westmost south pad, next to the southwest corner. A
buffered trunk of four sg13g2_buf_16 with double-width, double-spacing wires
runs from the pad up the west corridor to the centroid of the core
registers and SRAM clock pins, and the tree is built from there. Each BCLK
tree starts at its pad and its ``clock_mux`` and serves one port in channel
A or B. The DSD_CLK tree serves the DSD side of the output buffer in the
east band.

Release 1.2 designs the trees for power (``flow/cts.tcl`` and
``flow/tree_size.tcl``), on the placement of release 1.1:

1. The tree builder builds every tree with buf_16 levels, buf_4 leaves of at
   most 8 sinks within 80 um, balanced levels through the 57 clock gates, and
   no dummy loads. The SRAM clock pins, the lockup latches and the clock
   muxes' test inputs are held out and hung on the built tree at the point
   whose arrival matches their registers, before any cell is sized
   (finding T2 of the design review).
2. A clock gate that the builder put on a leaf moves to the net above it
   where that net has room under the fanout limit of 8 (21 of 57), so that
   a gated group does not pay a leaf stage more than the free registers.
3. The leaves under each branch net get one cell, the smallest of buf_4,
   buf_8 and buf_16 that holds 0.19 ns of clock-pin slew at the slow corner
   on the branch's most loaded leaf (finding T1).
4. Every branch buffer starts at buf_4 and is raised until its output slew
   at the slow corner is at most 0.12 ns.
5. Balancing works on the branch nets, for every clock against the mean of
   its own registers: a branch whose registers arrive more than 0.15 ns late
   gets its leaves a size up, one more than 0.1 ns early gets a delay
   buffer (sg13g2_buf_1) in front of its driver for every 0.1 ns, three at
   most, and a clock gate whose registers arrive early gets the same in
   front of its clock pin.
6. The clock muxes' test inputs hang again on the sized tree.
7. The tree stage estimates clock wires with the routed layers' values,
   0.5 ohm/um and 0.17 fF/um, fitted on the extraction of run D1; the
   platform's 2.49 ohm/um made far gated trees read up to 0.5 ns late.
8. After routing, the first ECO round (``flow/eco_hang.tcl``) works on the
   extraction: the leaves of a branch net with a register clock pin over
   0.185 ns of slew at the slow corner go a size up (about 125 ps at the
   typical corner against sign-off's 150 ps), and each clock mux's test
   input hangs again on a buf_8 or buf_16 tap-tree net with room within
   600 um, since the estimate reads the CORE_CLK tree about 0.12 ns later,
   relative to the BCLK trees, than it routes.

The trees of the release, measured by ``make tree-report`` on the final
database of run R10 (tree report TM2), are given below, with those of release 1.1 (run
TM1, on R9's final database).

The first table gives the cells of each tree by part, with the power of
each part at the typical corner on the workload (the tree report's own
estimate, which reads the clock group within 2% of sign-off). The second
gives the CORE_CLK cells by level, counted in cells from the pad, above and
below the clock gates. Both tables are written by ``flow/tree_compare.py``
from the two tree reports.

====================  ====================  ====================================================================  =================================================
Clock                 Part                  Release 1.1 (TM1)                                                     Release 1.2 (TM2)
====================  ====================  ====================================================================  =================================================
CORE_CLK above gates  pad                   1 IOPadIn; 0.021 mW                                                   1 IOPadIn; 0.022 mW
                      trunk                 4 buf_16; 0.139 mW                                                    4 buf_16; 0.139 mW
                      tree buffers          722 buf_16; 22.858 mW                                                 426 buf_8, 280 buf_4, 12 buf_16; 12.174 mW
                      stray-sink leaves     31 buf_8; 0.335 mW                                                    20 buf_8, 11 buf_4; 0.281 mW
                      clock gates           57 slgcp_1; 0.151 mW                                                  57 slgcp_1; 0.147 mW
                      gate delay buffers    42 buf_1; 0.135 mW                                                    41 buf_1; 0.126 mW
                      dummy loads           71 inv_4, 48 inv_2, 47 inv_1, 38 buf_8, 36 buf_16, 4 inv_8; 1.242 mW  none
CORE_CLK below gates  tree buffers          1267 buf_16; 4.938 mW                                                 1029 buf_4, 184 buf_8, 54 buf_16; 2.606 mW
                      split buffers         4 buf_16; 0.000 mW                                                    4 buf_8; 0.000 mW
                      stray-sink leaves     3 buf_8; 0.024 mW                                                     3 buf_8; 0.024 mW
                      branch delay buffers  none                                                                  183 buf_1; 0.034 mW
                      dummy loads           77 inv_1, 10 buf_8, 8 buf_16, 6 inv_4, 4 inv_2, 1 inv_8; 0.134 mW     none
BCLK0                 pad                   1 IOPadIn; 0.005 mW                                                   1 IOPadIn; 0.006 mW
                      clock mux             1 mux2_2; 0.001 mW                                                    1 mux2_2; 0.001 mW
                      tree buffers          47 buf_16; 0.283 mW                                                   39 buf_4, 7 buf_8, 1 buf_16; 0.142 mW
                      dummy loads           4 inv_4, 3 buf_16, 1 buf_8; 0.014 mW                                  none
BCLK1                 pad                   1 IOPadIn; 0.004 mW                                                   1 IOPadIn; 0.004 mW
                      clock mux             1 mux2_2; 0.001 mW                                                    1 mux2_2; 0.001 mW
                      tree buffers          47 buf_16; 0.273 mW                                                   42 buf_4, 5 buf_8; 0.126 mW
                      dummy loads           4 inv_4, 3 buf_16, 1 inv_1; 0.012 mW                                  none
BCLK2                 pad                   1 IOPadIn; 0.003 mW                                                   1 IOPadIn; 0.004 mW
                      clock mux             1 mux2_2; 0.001 mW                                                    1 mux2_2; 0.001 mW
                      tree buffers          42 buf_16; 0.243 mW                                                   38 buf_4, 3 buf_8, 1 buf_16; 0.110 mW
                      dummy loads           8 buf_16, 2 buf_8, 2 inv_1, 1 inv_4; 0.032 mW                         none
BCLK3                 pad                   1 IOPadIn; 0.003 mW                                                   1 IOPadIn; 0.003 mW
                      clock mux             1 mux2_2; 0.001 mW                                                    1 mux2_2; 0.001 mW
                      tree buffers          46 buf_16; 0.279 mW                                                   38 buf_4, 7 buf_8, 1 buf_16; 0.140 mW
                      stray-sink leaves     2 buf_8; 0.004 mW                                                     2 buf_4; 0.002 mW
                      dummy loads           2 buf_16, 2 inv_2, 2 inv_4, 2 inv_8, 1 inv_1; 0.008 mW                none
DSD_CLK               pad                   1 IOPadIn; 0.002 mW                                                   1 IOPadIn; 0.002 mW
                      clock mux             1 mux2_2; 0.001 mW                                                    1 mux2_2; 0.000 mW
                      root buffer           1 buf_16; 0.003 mW                                                    1 buf_16; 0.004 mW
                      tree buffers          13 buf_16; 0.047 mW                                                   7 buf_8, 6 buf_4; 0.029 mW
                      far-register leaves   26 buf_8; 0.025 mW                                                    16 buf_4, 10 buf_8; 0.019 mW
                      branch delay buffers  none                                                                  2 buf_1; 0.001 mW
                      dummy loads           3 inv_1; 0.000 mW                                                     none
All clocks            total                 2297 buffers (42 delay), 391 dummy loads; 31.22 mW                    2477 buffers (226 delay), 0 dummy loads; 16.15 mW
====================  ====================  ====================================================================  =================================================

=====  =====  ======================================================  ===================================================
Side   Level  Release 1.1 (TM1)                                       Release 1.2 (TM2)
=====  =====  ======================================================  ===================================================
above  1      1: IOPadIn 1                                            1: IOPadIn 1
above  2      1: buf_16 1                                             1: buf_16 1
above  3      1: buf_16 1                                             1: buf_16 1
above  4      1: buf_16 1                                             1: buf_16 1
above  5      1: buf_16 1                                             1: buf_16 1
above  6      2: buf_16 2                                             2: buf_4 1, buf_8 1
above  7      3: buf_16 3                                             3: buf_8 3
above  8      6: buf_16 6                                             6: buf_16 4, buf_8 2
above  9      20: buf_16 20                                           36: buf_1 15, buf_16 1, buf_4 6, buf_8 8, slgcp_1 6
above  10     63: buf_1 26, buf_16 4, buf_8 1, inv_2 1, slgcp_1 31    55: buf_1 24, buf_8 4, slgcp_1 27
above  11     34: buf_1 16, buf_16 8, slgcp_1 10                      32: buf_1 2, buf_4 8, slgcp_1 22
above  12     32: buf_16 16, slgcp_1 16                               18: buf_16 1, buf_8 15, slgcp_1 2
above  13     64: buf_16 64                                           64: buf_4 60, buf_8 4
above  14     128: buf_16 128                                         128: buf_16 6, buf_4 85, buf_8 37
above  15     525: buf_16 478, buf_8 31, inv_1 2, inv_4 10, inv_8 4   503: buf_4 131, buf_8 372
above  16     219: buf_16 29, buf_8 37, inv_1 45, inv_2 47, inv_4 61
below  10                                                             6: buf_16 2, buf_4 2, buf_8 2
below  11     31: buf_16 31                                           55: buf_1 26, buf_16 3, buf_4 15, buf_8 11
below  12     162: buf_16 162                                         156: buf_1 79, buf_16 12, buf_4 49, buf_8 16
below  13     793: buf_16 784, inv_1 9                                293: buf_1 63, buf_16 16, buf_4 192, buf_8 22
below  14     362: buf_16 298, buf_8 3, inv_1 60, inv_8 1             548: buf_1 15, buf_16 17, buf_4 381, buf_8 135
below  15     32: buf_16 4, buf_8 10, inv_1 8, inv_2 4, inv_4 6       323: buf_16 4, buf_4 314, buf_8 5
below  16                                                             76: buf_4 76
=====  =====  ======================================================  ===================================================

In the CORE_CLK tree of release 1.2, 1,320 cells are buf_4, 637 buf_8 and
70 buf_16, the four trunk buffers among them, against 1,997 buf_16 and
34 buf_8 buffers and 350 dummy loads in release 1.1. No dummy load is left. The delay buffers are 41 in
front of the clock gates and 185 in front of early branch nets (183 on
CORE_CLK, 2 on DSD_CLK). Below the gates the tree now spans levels 10 to 16
(11 to 15 in release 1.1), the branch delay buffers counting as levels.

The trials that chose these rules, at the tree stage with placement
parasitics, and the routed runs D1 to D5 are recorded in
``runs/ct_tree_trials.rst``. The measured insertion, skew and clock-pin slew
are given in section 9.2, the power in section 11.

Release 1.1 built the trees with the tree builder's default sizing: every
level and leaf a buf_16 and 391 dummy loads. Its settings came from trials
X1 to X7 at the tree stage (run G1's placement and the first placement of
run R9): the gates stay in the tree with balanced levels (X4, 0.526 ns of
CORE_CLK skew against 0.920 ns with the gates hung by hand), delay buffers
go before early gates (X7, 0.575 to 0.517 ns), tree nets over 8 loads are
split, and a BCLK or DSD_CLK register more than 200 um from its leaf driver
gets a leaf buffer of its own. Release 1.2 keeps all four.

8 Pinout
========

The pinout is inherited by side. The pad order is frozen with the outline, and
it is given below, west and east from south to north, north and south from
west to east. Signal pins use sg13g2_IOPadIn, sg13g2_IOPadOut16mA (DSD data)
and sg13g2_IOPadOut4mA (``spi_miso``, ``scan_out``). Supply pads use
sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss.

West (18 pads):

====  ==============  ====  ==============  ====  ==============
No.   Pad             No.   Pad             No.   Pad
====  ==============  ====  ==============  ====  ==============
1     vdd_w0          7     tdm1_fsync      13    tdm2_data
2     vss_w0          8     tdm1_data       14    tdm3_bclk
3     tdm0_bclk       9     iovdd_w         15    tdm3_fsync
4     tdm0_fsync      10    iovss_w         16    tdm3_data
5     tdm0_data       11    tdm2_bclk       17    vdd_w1
6     tdm1_bclk       12    tdm2_fsync      18    vss_w1
====  ==============  ====  ==============  ====  ==============

East (15 pads):

====  ==============  ====  ==============  ====  ==============
No.   Pad             No.   Pad             No.   Pad
====  ==============  ====  ==============  ====  ==============
1     vdd_e0          6     dsd_data[2]     11    dsd_data[5]
2     vss_e0          7     dsd_data[3]     12    dsd_data[6]
3     dsd_clk         8     iovdd_e         13    dsd_data[7]
4     dsd_data[0]     9     iovss_e         14    vdd_e1
5     dsd_data[1]     10    dsd_data[4]     15    vss_e1
====  ==============  ====  ==============  ====  ==============

North (14 pads):

====  ==============  ====  ==============  ====  ==============
No.   Pad             No.   Pad             No.   Pad
====  ==============  ====  ==============  ====  ==============
1     vdd_n0          6     dsd_data[11]    11    dsd_data[14]
2     vss_n0          7     iovdd_n         12    dsd_data[15]
3     dsd_data[8]     8     iovss_n         13    vdd_n1
4     dsd_data[9]     9     dsd_data[12]    14    vss_n1
5     dsd_data[10]    10    dsd_data[13]
====  ==============  ====  ==============  ====  ==============

South (18 pads):

====  ==============  ====  ==============  ====  ==============
No.   Pad             No.   Pad             No.   Pad
====  ==============  ====  ==============  ====  ==============
1     core_clk        7     spi_mosi        13    scan_in[0]
2     rst_n           8     spi_miso        14    scan_in[1]
3     vdd_s           9     iovdd_s         15    scan_in[2]
4     vss_s           10    iovss_s         16    scan_out[0]
5     spi_sclk        11    test_mode       17    scan_out[1]
6     spi_cs_n        12    scan_en         18    scan_out[2]
====  ==============  ====  ==============  ====  ==============

The ring holds 65 pads, 43 signal pads and 22 supply pads (7 VDD, 7 VSS, 4
IOVDD, 4 IOVSS). The south side has room for 18 pads on the expected die, which
is why three scan chains are used.

9 Timing budgets
================

9.1 Engine update path
----------------------

The engine update is the tightest path. The kit has no adder cells and its
xor2 exists only at drive 1, so each 3:2 level costs about 0.66 ns at the slow
corner. The budget below uses the kit's slow-corner delays against the period
less the setup uncertainty, 7.079 ns. It rests on the kit's cell delays and an
allowance for wire, and it was drawn up at W = 28, whose add is wider than that
of the chosen W = 24. The signed-off figure is given in section 9.6.

==================================================  =========
Step                                                ns
==================================================  =========
Select register clock-to-output (scan flop)         0.50
Select fan-out, one buffer level                    0.20
Eight-way one-hot select                            0.54
Carry-save reduction, two 3:2 levels                1.33
28-bit parallel-prefix add                          2.02
Clip, detected beside the add, forcing gates        0.70
Wire                                                0.40
State register setup                                0.39
Total                                               6.08
Total with the 5% late derate on delays             6.36
==================================================  =========

This leaves 0.72 ns for skew and the gated capture clock. A third 3:2 level or a
clip multiplexer after the add would use all of it, which is why the loop of
section 2.4 keeps every integrator to four operands.

A trial synthesis of one engine alone (Yosys with the slow library, then
OpenSTA at 7.299 ns with 0.22 ns uncertainty and the 5% derate, ideal clocks,
no wires, and buffering repair on the unplaced netlist) gave the figures below.
They are estimates, because the netlist had no wires, and the run is not part
of the repository.

=====  ======================  ===================  ==================  ===========  =======
W      Arrival before repair   Arrival after        Slack after         Logic cells  Flops
=====  ======================  ===================  ==================  ===========  =======
24     7.03 ns                 5.28 ns              +1.49 ns            3,179        1,103
28     7.24 ns                 5.38 ns              +1.38 ns            3,652        1,267
32     6.86 ns                 6.72 ns              +0.004 ns           4,026        1,428
=====  ======================  ===================  ==================  ===========  =======

The misses before repair are unbuffered fan-outs (the quantizer bit with about
40 loads, the clip force flags with about W loads). At W = 32 one force flag
still drives 31 loads after repair, so it must be replicated if the width is
ever raised to 32.

Yosys's generic abc pass, which the default synthesis script runs before the
Liberty mapping, turns the Kogge-Stone adders into ripple chains (-1.12 ns in
the engine trial). The flow therefore synthesizes with SYNTH_ARGS = -noabc and
keeps ABC_AREA = 1 for the mapping. Run P1, placed with the generic pass still
on and without setup repair, missed worst on the resampler's MAC accumulator.
Run P2, with -noabc and setup repair, met every core register path and missed
only on ``spi_miso`` and ``scan_out``, whose budgets have since changed
(section 9.4).

9.2 Clock insertion and skew
----------------------------

Insertion delay counts from the clock pad's pin to every register and SRAM
clock pin of the domain. The CORE_CLK budget is given below. Its lines sum to
3.3 ns raw, so that the 5% late derate keeps it within the 3.5 ns limit.

======================================  =========
Line                                    ns
======================================  =========
Pad                                     0.20
Trunk, pad to centroid                  1.10
Distribution                            1.25
Clock gates and leaves                  0.75
Total raw                               3.30
Total with the 5% late derate           3.47
======================================  =========

Each BCLK tree and the DSD_CLK tree are small and have the same 3.5 ns limit,
with the ``clock_mux`` in place of the trunk. Skew must be at most 0.6 ns on
CORE_CLK and at most 0.5 ns on each BCLK and on DSD_CLK. Insertion, skew,
utilization and Gray spread are measured by the project's own scripts on the
routed database with extracted parasitics, in func at the slow corner with the
sign-off derates, and the Gray spread also at the fast corner.

The clock gates of section 2.9 sit in the line for clock gates and leaves,
each inside the tree with its own leaves below it (section 7.4). The clock
check of run R10, the clean run of release 1.2, gave the figures below,
SCAN_CLK in shift and the others in func, with those of release 1.1 (run
R9).

=========  =====  ==========  ==========  ==============  ==============  =======
Clock      Sinks  Insertion   Skew        R9 (1.1)        Limits          Verdict
=========  =====  ==========  ==========  ==============  ==============  =======
CORE_CLK   8,086  3.234 ns    0.516 ns    2.941, 0.478    3.5 ns, 0.6 ns  pass
BCLK0      247    1.864 ns    0.266 ns    1.631, 0.159    3.5 ns, 0.5 ns  pass
BCLK1      247    1.802 ns    0.213 ns    1.498, 0.173    3.5 ns, 0.5 ns  pass
BCLK2      247    1.442 ns    0.218 ns    1.360, 0.186    3.5 ns, 0.5 ns  pass
BCLK3      247    1.656 ns    0.193 ns    1.534, 0.172    3.5 ns, 0.5 ns  pass
DSD_CLK    54     1.957 ns    0.268 ns    1.735, 0.230    3.5 ns, 0.5 ns  pass
SCAN_CLK   9,128  3.305 ns    0.592 ns    2.941, 0.478    3.5 ns, 0.6 ns  pass
=========  =====  ==========  ==========  ==============  ==============  =======

The smaller leaf and branch cells of release 1.2 add about 0.3 ns of
insertion and 0.04 ns of CORE_CLK skew. SCAN_CLK is 8 ps inside its limit:
in shift the registers of ports 0 and 1 are the latest (3.305 ns), because
their clock muxes' test inputs hang on the nearest tap-tree net in the west
corridor, which arrives later than their target (``runs/ct_tree_trials.rst``,
section 5). The CORE_CLK skew of run G1, with the gates hung by hand, was
1.004 ns. Sign-off's clock-pin slew at the typical corner is 122.54 ps at
worst, on a DSD_CLK synchronizer, with no register pin over the limit of
150 ps (run SO16), against 118.08 ps in release 1.1 (SO10) and 201.66 ps on
12 DSD_CLK pins in run G1. Sign-off does not judge SRAM clock pins; the
write clock pin of ``u_eb2``'s SRAM reads 166 ps at the typical corner
(tree report TM2), on a BCLK2 branch net 289 um away.

9.3 SRAM read path
------------------

The slow-corner clock-to-output of both macros is 5.15 ns to 5.57 ns over the
Liberty tables, and 5.3 ns to 5.5 ns at the load of a flop at the pin.
Every read is therefore caught in a flop at the pin edge with no logic between.
The budget is given below, and the routed slack of each macro in section 9.6.

======================================================  =========
Step                                                    ns
======================================================  =========
SRAM clock-to-output, slow corner                       5.40
5% late derate on it                                    0.27
Wire, pin to the flop at the pin edge                   0.05
Capture flop setup (scan flop, slow corner)             0.35
Setup uncertainty                                       0.22
OCV on the unshared clock leaves                        0.08
Total                                                   6.37
Left for skew between SRAM and flop clock pins          0.93
======================================================  =========

The trial synthesis of the resampler alone (OpenSTA, slow corner, ideal
clock, no wires) timed the ``u_hist`` read at 5.256 ns arrival with +1.618 ns of
slack, an estimate that has no wire, derate on the clock or skew.

The SRAM address, data and control inputs need up to 1.1 ns of hold at the slow
corner (Liberty), so hold buffers are expected on them. They are driven from
flops next to the pins, so the hold repair adds no logic depth. Before the
clock tree the worst hold was at the data inputs of ``u_hist`` (run P3), and
hold is repaired after the clock tree is built.

9.4 Port budgets
----------------

Port budgets count from the clock edge at the pin, and the external delays,
loads and drivers are those of the Leyburn-DSD Interface, section 2.3. The
budgets inside the chip are given below. The test inputs are ``scan_in``,
``scan_en`` and ``test_mode``.

==================  =====  ===========================================================  ==================================================
Ports               Mode   Setup                                                        Hold
==================  =====  ===========================================================  ==================================================
TDM data, FSYNC     func   40.69 - 18.0 - 1.221 = 21.47 ns for pad and wire, plus the   2.0 ns plus pad and wire must exceed the BCLK
                           BCLK insertion                                               insertion at the fast corner plus flop hold
DSD data            func   81.38 - 36.0 - 2.442 = 42.94 ns for insertion, register,     Insertion, register, delay cells and pad at the
                           delay cells and Out16mA pad into 10 pF                       fast corner must exceed 3.05 ns
SPI inputs, rst_n   func   5.0 ns from the pin to the first flop                        none (asynchronous)
spi_miso, scan_out  func   7.299 + 3.0 - 0.22 = 10.08 ns for insertion, register and    Insertion, register and pad at the fast corner
                           the pad into 5 pF                                            must exceed 3.05 ns
Test inputs         func   7.299 - 2.0 - 0.22 = 5.08 ns for pad and wire                0.5 ns plus pad and wire against the insertion
Inputs but scan_en  shift  40.0 - 16.0 - 1.2 = 22.8 ns for pad and wire                 2.0 ns plus pad and wire against the insertion
scan_en             shift  40.0 - 12.0 - 1.2 = 26.8 ns, to every scan flop and gate     2.0 ns plus pad and wire against the insertion
Outputs             shift  40.0 - 16.0 - 1.2 = 22.8 ns for insertion, register, pad     0 ns
==================  =====  ===========================================================  ==================================================

The host samples MISO at least 50 ns after the SCLK falling edge that moves it,
and the core launches it at most four core cycles (29.2 ns) after that edge.
Both output delays of -3.0 ns on CORE_CLK hold the pin for 3 ns after each
core_clk edge at the pin, which the pad into 5 pF meets with little to spare at
the fast corner, and let it settle within one core period and 3 ns of its
launching edge, so MISO is valid 39.5 ns after
the SCLK edge and the host has about 10.5 ns of setup at 10 MHz (Leyburn-DSD
Interface, section 5.2). Counted from the pin edge, the CORE_CLK tree takes
about 2.6 ns and the Out4mA pad about 5.3 ns into 5 pF at the slow corner, which
a one-period budget cannot hold, and the MISO register must still sit next to
its pad. The ``scan_out``
registers are budgeted the same way in func, because the chains end on
``core_clk`` registers.

At the fast corner the DSD output path without added delay is about 2 ns (pad,
multiplexer, tree, register and an Out16mA pad of about 1.4 ns into 10 pF).
Six delay cells, about 1.8 ns, are therefore placed between each output
register and its pad to hold the 3 ns at the DAC (section 2.8). At the slow
corner the same cells cost about 3.6 ns, well inside the setup budget. The TDM
inputs are expected to meet hold without added delay, because a BCLK tree
serves one channel.

9.5 Crossings
-------------

Each crossing of section 6 is bounded at 5 ns from its launch flop to the first
synchronizer flop, without clock latency. The ten Gray buses in addition have a
spread of at most 1.0 ns with the launch clock included. The 5 ns bound also
holds the SPI pins and ``rst_n`` to their first flop.

9.6 Signed-off timing
---------------------

Sign-off times the final database with its own extraction in both modes at
the three corners, with propagated clocks, the locked uncertainties and the
5% derates. The worst setup and hold slack of each mode and corner in run
SO16, the sign-off run of release 1.2, is given below with that of release
1.1 (run SO10).

=====  =======  ==========  =========  ====================
Mode   Corner   Setup       Hold       SO10 setup, hold
=====  =======  ==========  =========  ====================
func   slow     +0.433 ns   +0.232 ns  +0.674, +0.243 ns
func   typical  +2.784 ns   +0.148 ns  +2.966, +0.147 ns
func   fast     +3.008 ns   +0.095 ns  +3.138, +0.081 ns
shift  slow     +9.232 ns   +0.005 ns  +9.429, +0.224 ns
shift  typical  +14.465 ns  +0.118 ns  +14.562, +0.147 ns
shift  fast     +17.227 ns  +0.069 ns  +17.272, +0.081 ns
=====  =======  ==========  =========  ====================

The worst func setup at the slow corner is the output ``spi_miso`` against
its budget of section 9.4 (+0.433 ns, against +0.674 ns in release 1.1: the
CORE_CLK insertion rose by 0.29 ns, and the budget counts from the clock
edge at the pin). The worst register path there is the engine update of
section 9.1, from ``u_engine0.select_copy[15]`` to a bank integrator of
engine 0 (+0.678 ns). The worst hold in func is at the fast corner, from a
tracker remainder into the scan input of an engine 0 state register
(+0.095 ns). The worst hold in shift is at the slow corner, from the input
``tdm1_data`` to its first register (+0.005 ns): in shift the registers of
ports 0 and 1 are the latest on SCAN_CLK (section 9.2), and the input's
hold budget of section 9.4 counts against that late edge. In shift the
worst setup is the output ``dsd_data[9]``. Every port budget of section 9.4
passes against the pin edge (run SO16).

The flow's own timing report of the final database, with the flow's
extraction at the slow corner, gave the paths of sections 9.1 and 9.3 as
follows in release 1.1 (run R9). It was not read again for release 1.2,
whose sign-off figure for the engine update is given above.

=====================================  =================================
Path                                   Slack
=====================================  =================================
Engine update                          +1.021 ns
SRAM read, ``u_hist``                  +0.962 ns
SRAM read, ``u_coef0`` .. ``u_coef3``  +1.029, +1.080, +0.924, +1.033 ns
SRAM read, ``u_eb0`` .. ``u_eb3``      +1.044, +0.997, +0.996, +0.995 ns
=====================================  =================================

The enable of each clock gate is timed by sign-off as a setup and hold check
at the gate's GATE pin against its clock pin, and passes in every mode and
corner of run SO16. The flow's ``make report-gate-paths`` lists every one of
the 57 on the final database in func, setup at the slow corner and hold at
the fast one. On the layout of release 1.2 (the final database of run D6,
which equals R10's) the worst setup is +0.864 ns, at the scheduler's slot 3
gate, and the worst hold +0.471 ns, at engine 1's bank 3 gate; in release
1.1 sign-off read +0.796 ns (scheduler slot 0) and +0.417 ns (engine 1
bank 4) at the same corners (run SO10).

The tightest enable setup is a reset path, because the slot gates open
while the datapath reset is asserted, and the synchronizer output fans out
to every gate and register of the datapath. On the layout of run G1 the
tightest were the output word enables (+1.563 ns in sign-off, +1.493 ns in
the flow's own ``make report-gate-paths``). Placement runs P1 to P4 before
layout set the synthesis and repair settings of section 9.1, and their
estimates are kept in their run records.

10 Throughput and load
======================

Each engine produces one channel-bit per core cycle. At 256x on the 48 kHz
family each engine must produce 8 x 12.288 M = 98.3 M channel-bits per second,
which is 71.8% of the core cycles. The resampler spends 256 tap cycles in every
round, 71.8% of a 356.8-cycle segment, plus 8 history writes in a round that
pulls. Every round pulling would give 264 cycles, 74.0%, and the resampler load
lies between these two figures. A group pulls in a share of the rounds equal
to its step, which at 192 kHz input is 0.5 on the 48 kHz family and 0.544 on
the 44.1 kHz family. This gives 72.9% at 192 kHz input on the 48 kHz family.
The loads of each case are given below.

=========================  =============  ==============  ================  ================
Case                       Segment        Engine busy     Resampler busy    Load figure
=========================  =============  ==============  ================  ================
256x, 48 kHz, 192 kHz in   356.8 cycles   71.8%           72.9%             72.9%
256x, 48 kHz, bound        356.8 cycles   71.8%           71.8% to 74.0%    74.0%
256x, 44.1 kHz, bound      388.3 cycles   65.9%           65.9% to 68.0%    68.0%
64x, 48 kHz, bound         356.8 cycles   17.9%           71.8% to 74.0%    74.0%
=========================  =============  ==============  ================  ================

The load figure is the larger of the two busy shares, which the workload run
reports as ``FIGURE load_pct`` from the status counters, with the limit of 75%
and no underrun. The figures of the table are computed from the schedule. The
workload run is the first case, with four ports at 192 kHz into 256x on the
48 kHz family, and in run B2 it reported the figures below.

=====================  ==========  ==========
Figure                 Computed    Run B2
=====================  ==========  ==========
``load_pct``           72.9%       72.82%
``underruns``          0           0
=====================  ==========  ==========

The workload run counts underruns from RUN = 1, where it clears the counters,
so the underruns that follow ``rst_n`` (section 2.8) are not part of its
figure. The output buffer of 16 words absorbs the difference between the
engines' bursts and the steady DSD rate, and the DSD side starts only after 8
words. Because the longest measured segment is well short of the 356.8 cycles
available (section 2.1), the engines wait for room in every segment and the
walk at the boundary costs no throughput.

11 Power and IR drop
====================

The core ring is on TopMetal1 and TopMetal2 and is joined to every core supply
pad, 7 VDD and 7 VSS. TopMetal1 and TopMetal2 straps cover the core, Metal5
straps cross the SRAMs to meet their Metal4 supply pins, and Metal1 rails
follow the rows. The static IR drop must be at most 2.5% on each rail, which
is 30 mV at the nominal 1.2 V. The chip is one level, so the whole 2.5% belongs
to it. The SRAM abstracts model no internal grid, so the drop inside a macro
is not part of the figure.

Sign-off takes the power from the final netlist with its parasitics at the
typical corner (1.20 V, 25 C), on the activity of the workload run (137 MHz,
four ports at 192 kHz into 256x), and the static drop from that power. The
activity comes from a gate-level simulation without cell delays, so glitch
power is left out, and no slow or fast corner is computed. Every figure of
this section is therefore an estimate.

Each release has two power goals, which sign-off reads. Release 1.1 held
at most 81.3 mW in all and at most 31.0 mW in the clock group, about 10% and
20% below release 1.0.1. Release 1.2 holds at most 58.5 mW in all and at
most 20.0 mW in the clock group: the clock target, plus the 38.028 mW of the
rest of the chip in release 1.1, plus 0.5 mW for the hold buffers of a new
repair (finding T3 of the design review). The clock group holds every cell
that drives a clock net, with the switching of those nets. The power by
sign-off group is given below for release 1.0.1 (run SO9), for release 1.1
(run SO10) and for release 1.2 (run SO16).

==============  =============  =============  =============  ==========
Group           1.0.1 (SO9)    1.1 (SO10)     1.2 (SO16)     Goal 1.2
==============  =============  =============  =============  ==========
Clock           38.668 mW      30.736 mW      15.856 mW      20.0 mW
Sequential      37.479 mW      24.054 mW      23.959 mW
Combinational   2.674 mW       2.359 mW       2.347 mW
Macro           2.774 mW       2.776 mW       2.775 mW
Pad             8.838 mW       8.839 mW       8.841 mW
Total           90.432 mW      68.764 mW      53.778 mW      58.5 mW
==============  =============  =============  =============  ==========

Both goals of release 1.2 are met in run SO16, the clock group with
4.144 mW and the total with 4.722 mW to spare. The clock group falls by
14.880 mW (48.4%) against release 1.1, and the other groups move by less
than 0.1 mW together: the placement, the netlist and the workload are
those of release 1.1, and the new tree adds no load to the data paths.

Runs PM1 (release 1.0.1), PM2 (release 1.1) and PM3 (release 1.2), each
``make power-groups`` on the build of its release, split the clock group
into the tree cells' own internal power, the switching of the clock nets'
wires, and the switching of the sink pins, which are the flop clock pins
and the input pins of the next tree cells. The split is given below.

====================================  =============  =============  =============
Part of the clock group               1.0.1 (PM1)    1.1 (PM2)      1.2 (PM3)
====================================  =============  =============  =============
Tree cells' internal power            25.189 mW      20.340 mW      7.982 mW
Wire switching                        5.107 mW       4.309 mW       4.204 mW
Flop clock pins                       3.762 mW       2.295 mW       2.295 mW
Tree cell input pins                  4.578 mW       3.720 mW       1.304 mW
Gate, SRAM and latch clock pins       0.025 mW       0.066 mW       0.066 mW
CORE_CLK above the gates              35.728 mW      24.491 mW      12.663 mW
CORE_CLK below the gates              1.716 mW       5.033 mW       2.626 mW
Tree cells, of them buffers           2,318, 1,937   2,750, 2,297   2,539, 2,477
====================================  =============  =============  =============

The new tree saves its power in the tree cells themselves: their internal
power falls from 20.340 to 7.982 mW and the input pins they present from
3.720 to 1.304 mW, because 1,501 of the 2,477 buffers are now
``sg13g2_buf_4`` and 676 ``sg13g2_buf_8``, against nearly all
``sg13g2_buf_16`` in release 1.1, and the 391 dummy loads are gone. The
wires (4.204 mW) and the flop clock pins (2.295 mW) barely move, since the
placement and the sinks are unchanged. The 226 ``sg13g2_buf_1`` delay
buffers that balance early gates and branches draw 0.154 mW. There are
180 more buffers than in release 1.1: 184 more delay buffers (226 against
42) and 4 fewer others (section 7.4).
Of the clock group, sg13g2_buf_8 draw 9.459 mW, sg13g2_buf_4 5.022 mW and
sg13g2_buf_16 1.069 mW (run PM3).

The flop power of the units that the gates changed most is given below
(sequential group, runs PM1 and PM2). The other units are within 0.01 mW.

================  =======  =============  =============
Unit              Flops    1.0.1 (PM1)    1.1 (PM2)
================  =======  =============  =============
Resampler         1,403    8.035 mW       6.619 mW
Interpolator      1,249    7.401 mW       4.418 mW
Ratio trackers    1,044    5.895 mW       2.562 mW
Scheduler         885      4.749 mW       2.790 mW
Register file     596      3.419 mW       0.879 mW
Output buffer     364      1.687 mW       0.488 mW
Engines           2,197    3.296 mW       3.300 mW
================  =======  =============  =============

The static IR drop of run SO16 is 0.949 mV (0.079%) on VDD and 0.618 mV (0.052%) on VSS, against 1.46 mV (0.121%) on VDD
in run SO10 and 1.34 mV (0.111%) in run SO9, and a limit of 2.5%.
It rests on the power above and leaves out the pads' own current, so it is
an estimate too.

12 Routing layers
=================

The routing layers are given below.

=============  ========================================================
Layer          Use
=============  ========================================================
Metal1         Signals, standard cell rails
Metal2         Signals, SRAM signal pins
Metal3         Signals
Metal4         Signals, SRAM supply pins, blocked over the SRAMs
Metal5         Signals, supply straps across the SRAMs
TopMetal1      Core ring and supply straps only
TopMetal2      Core ring and supply straps only
=============  ========================================================

Signals are routed on Metal1 to Metal5 only. Over the SRAMs only Metal5 is
free, so the routes between the tiers and the band cross the macros on Metal5
or use the corridors. The CORE_CLK trunk uses double-width, double-spacing
wires.

13 Scan
=======

The design is full scan with three chains, from ``scan_in[2:0]`` to
``scan_out[2:0]``, inserted by the flow. In ``test_mode`` every register is
clocked from ``core_clk`` through the ``clock_mux`` at the root of each BCLK
and of DSD_CLK, and every clock gate is opened in shift by its test enable,
driven by ``scan_en``. A lockup latch is placed wherever a chain passes from
one clock tree to another, because the BCLK, DSD and core trees have their own
insertion delays even on the one test clock. Every reset net comes from
``rst_n`` in ``test_mode``.

The chains are balanced, so each holds about a third of the 9,107 scan
flops, and the longest (3,041 flops in run R9) takes about 122 us to load at
25 MHz (40 ns a flop). In shift every clock gate of section 2.9 is open, so a gated flop shifts like any other and
follows its functional enable again in capture. The shift mode is timed with
``scan_en`` free, and its signed-off slack is given in section 9.6.

The own checks simulate the shift on the final netlist (``make
check-scan-final``). The simulation traces the three chains through their
lockup latches and buffers, shifts 6,090 cycles of patterns with ``test_mode``
and ``scan_en`` at 1, and compares every bit that leaves each chain. It also
sets all six soft-reset bits to 1 during the shift and checks that no
register is cleared and no reset goes unknown. A second simulation checks
that the control outputs are known in and after reset. The results of run
R9 are given below.

=====================================  =====================================
Check                                  Result (run R9)
=====================================  =====================================
Chains traced                          3,036, 3,041 and 3,030 flops, with 3,
                                       3 and 2 lockup latches
Bits compared after the shift          3,054, 3,049 and 3,060, no miss
Soft-reset bits at 1 during the shift  all 1 after 57 edges, no clear, no
                                       unknown reset
Control outputs known after reset      69 of 69
=====================================  =====================================

The simulations run without cell delays, because the kit's cell models give
none, so they show the chain order and the reset behaviour in test mode but
not a hold race in the shift. Capture is not simulated. Shift and capture
timing rest on the shift mode of sign-off (section 9.6), and no test
patterns or fault coverage are generated.

14 Status and open points
=========================

Release 1.2 rests on run R10, one ``make signoff`` in a fresh clone of
commit 41a73f1 with ``build/`` empty, which took 2 h 7 min, and on the
sign-off run SO16 inside it. The design is not signed off. The verdict of
run SO16 is SIGNOFF OPEN, with 27 checks passing, the record (19 of 19) and
the goals (5 of 5) among them. The open items are listed below.

=============  ===================================================  ===============================
Check          Items                                                State
=============  ===================================================  ===============================
electrical     Slew at the 20 bond-pad pins of the output pads      Open, pending row, fault of
                                                                    the command
routing        43 port pins on TopMetal2 counted as signal wire     Open, pending row, fault of
               above Metal5                                         the command
=============  ===================================================  ===============================

Every own check of run R10 passes but the strict antenna check, which could
not run: its script handed KLayout a relative report path, and the deck
stopped when it saved the report. The script was fixed (commit 2aa6d0f) and
run on R10's GDS as run AS1, and run R11, one ``make signoff`` at 2aa6d0f,
repeated R10's layout byte for byte with every own check passing and
sign-off (SO17) reading SIGNOFF OPEN. Clocks, Gray buses, slew, layer, utilization,
scan shift, the four-state reset check, the bit-exactness proof and its
planted faults pass.

The following points are open:

* Sign-off judges the slew at the 20 bond-pad pins of the output pads (up to
  5.418 ns into the board load) against the design-wide 1.5 ns and refuses
  those pins under ``[[timing.macro_pin]]``, because the LEF gives the bond
  pad the class COVER. ``flow/slew_check.tcl`` judges every other pin in its
  place.
* The routing check's ``top_layer`` item counts the 43 ports, whose pins are
  their bond pads on TopMetal2, as signal nets above Metal5. This is a fault
  of the command, and ``flow/top_layer_check.py`` finds no signal wire or via
  above Metal5 in its place.
* The mutants of the gated RTL are caught 26 of 30 over all modules, exactly
  at the bar of 26, and 19 of 20 in control logic, with one more proved
  equivalent (runs M4, SO10 and SO16). The five survivors (6, 15, 27, 29 and 90) are
  each caught by a check in the unit bench of their block, which the
  mutants check does not count. Mutants 15 and 27 change nothing at the
  pins in functional mode, which rests on reading the RTL and the kit model.
* The bit-exactness proof covers functional mode only. It leaves out scan
  mode, the pad ring, the SRAM contents and the gates' timing, and it
  compares registers from equal reset values.
* The scan shift simulation runs without cell delays and does not simulate
  capture. Shift and capture timing rest on the shift mode of sign-off.
* Every power and IR drop figure is an estimate at the typical corner, on
  activity without cell delays.
* Antenna rules at the inputs of the bond pads and output pads are not
  checked by the sign-off command, for want of ANTENNAGATEAREA in their
  LEF. The own strict antenna check runs the kit's deck on the merged GDS,
  pad ring included, without credit for diodes that only a higher metal
  joins (run AS1 on R10's GDS).
* SCAN_CLK skew is 0.592 ns against 0.6 ns, and the ``u_eb3`` write
  pointer's Gray spread 0.981 ns against 1.0 ns (run R10). The input
  ``tdm1_data`` has +0.005 ns of hold in shift at the slow corner (SO16).
  The registers of ports 0 and 1 are the latest on SCAN_CLK, because no
  tap-tree net near their clock muxes arrives early enough.
* The write clock pin of ``u_eb2``'s SRAM reads 166 ps of slew at the
  typical corner (tree report TM2); sign-off judges register clock pins
  only.
* The kit deck's recommended rule Pad.fR (7 um of metal exit from a pad),
  which the sign-off command does not count, marks 843 places at the 65 bond
  pads on Metal2 to TopMetal2 (run SO16, as in SO9 and SO10). Each lies where the I/O
  cell's own 3 um pad stub meets a 4 um gap to its body, so no bond pad
  placed against its cell can meet the rule.
* The logic-cell count (55,222 in run SO16) is above the planned 31,000.
* A port readmitted while the lowest-numbered member of its group is not live
  is aligned only if it lies within the skew range of the temporary reference.
  The regroup case of the lowest member with an offset from another group is
  read from the RTL and not run.
* After an overflow, frames written between two pairings of a member before
  the group reaches the first can be read as many frames apart as the later
  drops differ (Interface, section 9.1). The tracker's step moves at every
  new input window by up to its stated error.
* Should INTEGRATOR_WIDTH be raised to 32, one clip force flag drives 31 loads
  and must be replicated.
