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

The mutant figures are given below.

================  ======  ===========
Set               Bar     Caught
================  ======  ===========
All modules       26/30   24
Control logic     14/20   14
================  ======  ===========

The survivors over all modules change the core silence bit of the
interpolator, the reset of one engine bank, a coefficient-bank write, a
frame-counter bit and a realignment term of the scheduler, and one bit of the
tracker's trimmed step. They stay open in ``signoff/pending`` until the bench
catches them.
