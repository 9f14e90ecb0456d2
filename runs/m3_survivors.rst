.. ===========================================================================
.. m3_survivors.rst  Mutant survivors after the leave-and-return sweep
.. ===========================================================================

======================================================
Run M3: mutants check with the leave-and-return sweep
======================================================

Run M3 is ``signoff run signoff/leyburn.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit 1d5f6d4, with the draw of
runs M1 and M2. Lock, design, bench, coverage and mutants passed, and the
verdict is SIGNOFF PARTIAL because the other checks were not run. The
interpolator's boundary-term mutant (number 105, control draw), which
survived run M2, is caught by bench run deskew.

1 Cause
=======

The interpolator loads its held running flags at the segment boundary and
reads the flag of channel c at walk step c, in cycle T0 + 1 + c. The mutant
loads them in every cycle except the boundary, so channel c sees the running
state of cycle T0 + c instead of T0 (channel 0 sees T0 - 1). A GROUP write that takes effect in cycle
T0 + j (1 to 15) therefore restarts channels j and above with A = 0 and D = N,
where the design continues them with A + D and N - (A + D). The two differ
only when A + D, the sample of the round before, is not 0, and only when the
channel runs again before the next boundary, because a channel that is not
running at a boundary restarts in both.

The recorded reason held that this needs two GROUP writes within one
segment, and that writes 347 core cycles apart cannot both fall in one
segment. The write spacing is right: from the 16th SCLK rising edge of one
write to that of the next, the host timing allows 50 + 40 + 100 + 40 + 2,300
= 2,530 ns, or 346.6 core cycles. The conclusion is not, because 347 cycles
fit in a segment of 388.3 cycles whenever the first write lands in its first
41 cycles (9.8 cycles in a segment of 356.8 on the 48 kHz family).

A return inside a running segment has its own hazard. Words are issued once
per DSD_CLK period (12.1 core cycles at 256x on 44.1 kHz), eight cycles each,
and a word in progress can carry both running states. A return between the
two channels of a pair gives them loop states one update apart, so their
streams then differ by design. The test therefore stops DSD_CLK after the
leave. The pins hold their last value, no output stop is declared before
32,768 core cycles, and the engines stop for want of room, so the segment
stays open and no word is in progress at the return.

2 Fix
=====

Bench run deskew (44.1 kHz family, 176.4 kHz in, 256x out) gains a sweep
after its existing checks. Group 0 is stopped by RUN = 0 with no frame sent
across the restart, the centre table words 960 to 1,023 are loaded, the
override step is set to 0xAAAAAAAB and both slots of each pair carry the
input of the first, so the two channels of every pair must stay
bit-identical. Each of the 416 steps runs DSD_CLK for 96 edges (three
segments), writes GROUP = 0xE4 so that ports 1 to 3 leave group 0, each for
its own group in tracker mode, stops DSD_CLK, and writes GROUP = 0x00 at
once. Each port goes alone because ports 1 and 2 lie 126 BCLK periods
apart. The leave moves by one core cycle over 13 steps, and one extra edge
then moves the segments by one word, so the 32 blocks place the leave on
every cycle of a segment. Within a pair (2q, 2q + 1) the mutant shows only
for a leave in cycle T0 + 2q + 1, which for the moved pairs 2 to 7 is one of
the six cycles 5, 7, 9, 11, 13 and 15 after the boundary. Three segments a
step are needed: the round after
a leave serves the moved pairs as idle (N = 0), so with two segments a step
A + D at the next leave was always 0 and the mutant was masked.

The check compares the two channels of every pair in every period, apart
from the first 20 periods after each restart of DSD_CLK, which carry the
word in progress at the leave. It also requires group 0 running, every port
live with no flag, and no output silent after the sweep.

3 Results
=========

The lines of the report are these::

    PASS  bench        19 of 19 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 468 s
            note: survivor 6 (all): rtl/modulator_engine.sv:127: u_core.u_engine1.g_bank[7].state_register is never reset
            note: survivor 14 (all): rtl/sram_1p_256x48.sv:20: u_core.u_resampler.u_coef0.write stuck at 0 in '~write', in the logic of u_core.u_resampler.u_coef2.read_data

and ``mutants/mutants.csv`` gives for mutant 105::

    105,control,caught,test=deskew,"rtl/linear_interpolator.sv:117: u_core.u_interpolator.boundary inverted as the condition of 'running_held <= channel_running;', ..."

On the design the sweep reads ``416 steps, 31914 periods compared on every
pair, 0 mismatching``. The run of mutant 105 (``mutants/runs/105.log``)
ends as follows::

    ERROR sweep: the two channels of a pair differ in period 15969 (0013), step 46
    sweep: 416 steps, 31914 periods compared on every pair, 230 mismatching
    BENCH FAIL 1 errors

The caught mutants of runs M2 and M3 are given below.

================  ======  ======  ======
Set               Bar     M2      M3
================  ======  ======  ======
All modules       26/30   28      28
Control logic     14/20   19      20
================  ======  ======  ======

Coverage in run M3 is 99.15% of lines (1,171 of 1,181) and 98.01% of
branches (493 of 503). The eleven bench runs take 20.7 s of Verilator cpu
time together, of which deskew takes 6.4 s (1.0 s before the sweep), and the
bench model's ``Vbench_leyburn_tb__0.cpp`` is 4.6 MB.

4 Remaining survivors
=====================

Both survivors are in the all-modules draw, and neither can be shown at the
pins. Their reasons were read against the RTL again.

Survivor 6 removes the reset of the five integrators of engine 1, channel 7
(output 15). The engines, the resampler and the interpolator share the
datapath reset. A group's running flag is cleared by it and set only at a
round start, which follows the walk at a segment boundary, and the first
boundary after the reset needs M words (8 or 32). Every word issues channel
15, and an issue of a channel whose group does not run writes zero to all
five integrators. The stale state is therefore cleared before the channel can
run, whatever the input or DSD_CLK.

Survivor 14 asserts the read enable of coefficient bank 2 in its write
cycles, so the macro writes through and its data output takes the written
word. That output reaches logic only through the bank's read register, which
catches it one edge after each access and is used in the next cycle, by a
table fetch or by the tap pipeline, and in both cases only when that access
was a read of bank 2. A write cannot take the place of that read, because the
pin registers take one request a cycle (clear, then table commit or fetch,
then tap) and a table access holds the round for its cycle. Writes come only
from the clear after ``rst_n`` and from table commits while RUN = 0, and a
commit and a fetch come from SPI frames at least 16 SCLK periods apart.

5 Failed and unchecked
======================

Earlier versions of the sweep failed on the design itself and were bench
faults. Moving ports 1 to 3 into one group made port 1 the reference of port
2, 126 BCLK periods away, and the ports overflowed. A part frame sent across
the restart became frame 0 with different data in the two slots of port 0.
With one segment a step the moved ports were out at every pull for long runs
of steps and overflowed. With two segments a step the design passed and the
mutant was not caught, as given in section 2.

Run M3 did not run gatesim, so the longer deskew run (5.75 ms of simulated
time against 0.58 ms) was not run on the synthesized or final netlists. The
sweep uses only the 44.1 kHz family, and it does not check the DSD streams
of the moved channels against the model, only pair against pair.
