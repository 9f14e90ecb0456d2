.. ===========================================================================
.. m4_survivors.rst  Run M4 survivors and their unit-bench tests
.. ===========================================================================

===================================================
Run M4: mutant survivors and their unit-bench tests
===================================================

Run M4 is ``signoff run signoff/leyburn.toml --only
lock,design,bench,coverage,mutants -j 5 --out build/signoff/m4`` on the
gated RTL of this release. Lock, design, bench, coverage and mutants passed,
and the verdict is SIGNOFF PARTIAL because the other checks were not run.
The mutants check drew 30 mutants over all modules and 20 over control logic.
Its two items in ``report.json`` read as follows::

    pass  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    pass  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The chip testbench is locked for this release, so each survivor below stays
a survivor of the chip bench. Each now has a check in the unit bench of its
block, or a stated reason why no check at the block's ports can see it.

1 Survivors
===========

The five survivors are listed below with the register they change. The
register of survivors 6 and 27 and the bank of survivor 15 were read from
``mutants/mutated.v`` of run M4, because the change text names only the net.

======  =======  ==================================  =============================================
Number  Draw     Mutation                            Register or pin changed
======  =======  ==================================  =============================================
6       all      state_register never reset          engine 1, bank 7, ``state_register[4]``
15      all      ``write`` stuck at 0 in ``~write``  ``A_REN`` of coefficient bank 2 (``u_coef2``)
27      all      slope never reset                   interpolator ``slope[6]`` (engine 0 ring)
29      all      ``input_started`` stuck at 1        tracker 3, every read of the flag
90      control  measured never reset                tracker 0, ``measured``
======  =======  ==================================  =============================================

The four coefficient wrappers share one write register, which Yosys names
``u_coef0.write``. The inverter that the mutant changes is the one on the
read enable of bank 2, as the change text ("in the logic of
``u_coef2.read_data``") also says.

2 Causes
========

2.1 Engine integrator without reset (6)
---------------------------------------

The last integrator of engine 1, channel 7 (output 15) keeps its value
through a datapath reset. Its bank clock is gated by the bank's issue flag,
which the reset clears, so the register neither clears nor loads while the
reset is held. The first issue of the channel after the reset loads it. In
the chip that issue is always inactive, because the running flags are
cleared by the same reset and set only at a round start, which follows the
walk at the first segment boundary, M words later. An inactive issue writes
zero to all five integrators, so the stale value is gone before the channel
runs.

2.2 Read enable of coefficient bank 2 in write cycles (15)
----------------------------------------------------------

With the read enable high in a write cycle, the kit model
(``RM_IHPSG13_1P_core_behavioral_bm_bist.v``) writes through, and ``A_DOUT``
takes the written word instead of holding the last word read. Writes reach
the coefficient banks only from the clear after ``por_n`` and from table
commits while RUN = 0.

The resampler captures ``A_DOUT`` into ``coef_read`` on every edge, also in
the cycle after a write, but uses that register in two places only, a
table fetch at ``fetch_stage[2]`` and a tap at token stage 3. Both use it in
the cycle after the third edge that follows their own request. The pin
registers take the request at the first edge, the macro reads at the second
and ``coef_read`` takes the word at the third, so a write in a later cycle
changes ``A_DOUT`` only after the word has been caught. A write cannot take the place of that read, because the pin
registers take one request a cycle (clear, then table commit or fetch, then
tap) and a table access stalls the tap issue for its cycle. The changed
``coef_read`` of other cycles reaches the coefficient of non-tap tokens
only, and the accumulator clock gate (``token_tap[8]``) never loads those.

Mutant 15 is therefore equivalent at the resampler's ports and at the
chip's pins. No check at the ports was written for it. What it changes is
the macro's data output, and the new check reads that output directly.

2.3 Interpolator slope without reset (27)
-----------------------------------------

``slope[6]`` of the engine 0 ring keeps its value when the reset is
asserted. The ring clock gate is enabled by ``~rst_n``, so on each ring
clock edge while the reset is held the register loads ``slope[7]``, which the
reset holds at 0. In the chip the datapath reset is released through a
two-flop synchronizer, so it is low for at least two core clock edges in
function mode, and ``slope[6]`` reads 0 at the release. The mutant is
equivalent in function mode. Only a reset without a clock edge shows it, as
``rst_n`` in test mode (``rst_n_test``) can give. Even then the stale slope
reaches only ``issue_input`` of channel 6 while it is inactive, which the
engine ignores, and the first walk after the reset replaces every ring
entry, because no channel runs at the first boundary.

2.4 Tracker 3 window start stuck (29)
-------------------------------------

With ``input_started`` read as 1, the first frame after a reset or a
reference change no longer starts a window. The window ends at the 16th
frame instead, and its count runs from the end of the last window before
the change (or from the reset), so the first step after each readmission is
wrong. The next window is right. Tracker 3 sets a step only in runs with port
3 in its own group and group 3 not overridden, of which workload and tracker
carry traffic, and only the tracker run reads the STEP_USED of group 3.

A scratch build of the chip bench with this change in tracker 3 alone, and
with a print of each measurement, passed the tracker run. After each
readmission the first window of tracker 3 counted 23,218, 28,989, 25,883
and 23,812 cycles against 16,566 or 16,567 on the design, so the first step
was 0.2458 against 0.3445 in the first setting. The next window replaced it
121 us later, before the bench read STEP_USED. The group 3 reading was then
off by 2.98e-4 (8.40e-5 on the design) against a tolerance of 1.22e-3, with
FILL at 84 words (68 on the design) against the limit of 40 to 96.

2.5 Tracker 0 measured flag without reset (90)
----------------------------------------------

``measured`` keeps its value through a datapath reset, so tracker 0 reports
valid before its first window. The divider clock runs during the reset, but
the flag holds because the divider is idle. The chip bench asserts a
datapath reset after traffic only in run exact_256, where every group is
overridden and valid is 1 anyway. Runs identity, deskew, deskew_same and
regroup assert it before any port is resumed, and run table has every BCLK
stopped, so tracker 0 has measured nothing at those resets.

The sign-off mutant runs start every register at ones, so there the flag
is 1 from power-up too. A scratch build of the chip bench with this change
in all four trackers, started at ones, passed runs tracker, smoke, workload
and exact_256. Groups reached the running state sooner (the first STEP_USED
reading of the tracker run came at 303.6 us against 326.7 us), and the step
and fill readings stayed within their limits.

3 Unit-bench checks
===================

Each mutation was applied to a scratch copy of ``rtl/`` outside the
repository, and the unit bench of its block was run on that copy. Mutants
6 and 90 remove the reset of the one register. Mutant 27 moves ``slope[6]``
into a process of its own, clocked by the ring clock with no reset, as the
mutated netlist has it. Mutant 29 ties the read of ``input_started`` to 1.
Mutant 15 gives ``u_coef2`` a wrapper with ``A_REN`` at 1, and a second copy
does the same for ``u_coef0``. The unit benches hold one instance of each
block, so mutants 6, 29 and 90 act on that instance.

The checks and the lines they print on each mutant are given below.

======  ===============================  =======================================================================================
Number  Bench and check                  Line printed on the mutant
======  ===============================  =======================================================================================
6       engine, reset after activity     ``ERROR bank 7 stage 4 reads 01f2aa after a reset``
15      resampler, banks across a write  ``coefficient bank 2 data output ffc5fcffd120 after a write, 002edf0023c6 read before``
27      resampler, ring reset pulse      ``channel 6 after a reset pulse: A 000000, D 00d1618, N 000000``
29      input, test restart              ``ERROR 271107.4 ns: first step after the reset 0.446705275, true 0.499975001``
90      input, test restart              ``ERROR 182565.7 ns: tracker valid during the reset, with no window measured since``
======  ===============================  =======================================================================================

The engine check drives every channel away from zero, resets the engine
with no issue pending and reads all 40 integrators, the run counters and the
last bits, which must be zero. On the design it prints ``reset after
activity: 40 of 40 integrators held data, 40 read zero after it``. The
vector check of the engine bench already failed on mutant 6, with 278
mismatches from cycle 6030, after the reset at cycle 6000 of the vectors.

The resampler reads one word from each coefficient bank, writes the next
address of that bank and then compares the macro's data output with the word
read. This runs after the table load, before any group is ready, so that
no round reads the table. It fails on the bank 0 copy as well
(``coefficient bank 0 data output fffff4fffff5 after a write, 00000a00000a
read before``). The check holds the wrapper to its own rule that the output
keeps the last word read. Section 2.2 gives why no port of the resampler
shows the mutant.

The ring check pulses ``rst_n`` for 1 ns between two clock edges at the end
of each run and reads all 16 A, D and N registers. Every run reads
``ring reset: 48 of 48 ring registers held data before the pulse``. With the
reset held over two clock edges instead, as in the chip, all four runs
passed on mutant 27, which confirms section 2.3.

Test ``restart`` of the input bench lets the tracker measure two windows,
resets the input side for 200 ns, watches ``valid`` at every falling edge
until the first window after the reset has been measured, and checks that
window's step against the tolerance of test tracker. On the design it
prints ``INFO first step after the reset 0.499912404, true 0.499975001,
tolerance 2.627e-04`` and ``INFO tracker valid in 0 cycles before that
window``. On mutant 90 valid was high for 13,556 cycles before that window.
Mutant 29 also fails tests tracker, tracker_low and trim, which were in the
bench before, for example ``ERROR 94020.4 ns: step 0.445485054, true
0.499975001``.

4 Results
=========

Every bench run on the design passes, and on each mutant every run that
holds the check fails, with a non-zero exit of the run script. The run
times on the design before and after the change are given below. They are
Verilator wall times of the simulations alone on this machine.

=========  ============  =======  =======
Bench      Run           Before   After
=========  ============  =======  =======
engine     vectors       0.016 s  0.026 s
input      restart       none     0.121 s
input      other seven   19.28 s  20.80 s
resampler  sinc64        0.400 s  0.461 s
resampler  sinc64 room   0.374 s  0.382 s
resampler  ramp256       0.132 s  0.169 s
resampler  ramp256 room  0.132 s  0.139 s
=========  ============  =======  =======

The added work is about 330 clock cycles in the engine bench and about 50
in each resampler run, so most of the spread comes from the load on the
machine. The other seven input runs did not change at all, and trim alone
took 15.25 s before and 16.46 s after. Test restart took between 0.121 s
and 0.152 s over three runs. With their builds, the run scripts took
13.3 s (engine), 31.5 s (input) and 19.2 s (resampler), against 12.0 s,
27.4 s and 17.5 s before.

5 Failed and unchecked
======================

The engine bench's ``make run`` exited 0 on BENCH FAIL, because the
simulation ends with ``$finish`` either way, so CI would have marked a
failing engine bench as passed. It now reads the last BENCH line, and on
mutant 6 it exits 2. The input bench printed its error times in picoseconds
under an "ns" label. It now prints nanoseconds.

Run M4's own figures stand as they are. The unit benches are not part of
the sign-off command, so the mutants check still counts these five as
survivors, and the sign-off command was not run again. ``signoff lock``
passes with the changes.

The chip-bench builds of sections 2.4 and 2.5 were made for this record with
Verilator 5.046, assertions off, the kit's SRAM and cell models and plain
pad models. They are not the sign-off command's build. Mutant 90 was built
into all four trackers, a larger change than the drawn one. The same change
as mutant 29 in all four trackers fails the tracker run on groups 1 and 2
(``ERROR tracker group 1: step error -6.07e-02 beyond 1.22e-03``) while
groups 0 and 3 pass. Why those two groups differ was not worked out.

The equivalence of mutants 15 and 27 rests on reading the RTL and the kit
model, together with the runs above. No formal proof was run for either.
The commit of run M4 is not recorded in its report, so it is not given
here.
