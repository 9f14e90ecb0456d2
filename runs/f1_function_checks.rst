.. ===========================================================================
.. f1_function_checks.rst  Sign-off function and logic checks before layout
.. ===========================================================================

==================================================
Runs B2, M1, X2 and E3: sign-off checks on the RTL
==================================================

These runs used the sign-off command on the RTL, the synthesized netlist and
the placed database. Each is named in the documents by its run name.

===  =============================================================  =======================================
Run  Command                                                        Result
===  =============================================================  =======================================
B2   ``signoff run signoff/leyburn.toml --only lock,design,bench``  lock, design and bench pass; nine runs
M1   ``signoff run signoff/leyburn.toml --only coverage,mutants``   coverage passes; mutants open
X2   ``--only crossings`` on a database of the synthesized netlist  crossings pass, 9 of 9 items
E3   ``--early build/flow/global_place.odb``                        lock, sdc, constrained, exceptions pass
===  =============================================================  =======================================

The bench's workload run prints ``FIGURE underruns 0`` and
``FIGURE load_pct 72.82``. The nine runs take 15.6 s of Verilator time when
run alone; on a loaded machine the same runs read several times longer.

The first mutant run stopped before drawing a mutant, because the identity,
exact_256, exact_64, faults and review runs failed on the RTL as Yosys reads
it::

    error run: with no mutant on, run test=identity of leyburn_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL 9 errors ... DSD outputs differ in
    period 3097: 2042

Channels in slots 1 and 2 of every port left the model's stream. The TDM
port wrote each slot through a variable part-select, which Yosys writes out
as a select at a negative offset, and Verilator evaluates such a select as
unknown. The RTL now writes each slot through a constant part-select (commit
f275eee); the behaviour is unchanged, and the mutant draw then ran.

The mutant figures of the first draw (run M1, after the fix) and of the final
bench (run M2, commit 5a17ccc onwards) are given below.

================  ======  ======  ======
Set               Bar     M1      M2
================  ======  ======  ======
All modules       26/30   24      28
Control logic     14/20   14      18
================  ======  ======  ======

Between M1 and M2 the bench gained checks that catch eight of the survivors:
the exact phase of the core silence pattern when the datapath and output side
are released together, alignment of every member after a reference reset
with a member more than half a frame from the new reference, FILL after a
port is lost with its read pointer above 256, exact STEP_USED steps for
several TRIM values while the ports are held, the CYCLES counter read while
counting and frozen, a second overflowing port and a lost port with its
LIVE bit.

Four survivors remain, each one a change that no input the specification
allows can show at the pins:

* the lost reset of ``u_engine1.g_bank[7]``, because a channel that is not
  running is written with zero state on every issue, and no group can run
  before many segments have been issued after a reset;
* ``u_coef0.write`` stuck at 0 in bank 2's read enable, which only makes the
  bank's read register take the written word, and every use of that register
  follows a new read;
* the overflow term of port 1's realignment, which only a member drifting past
  half a frame of its reference would show;
* the boundary condition of the interpolator's held running flags, which only
  a GROUP write to a running group would show.
