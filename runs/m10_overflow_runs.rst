.. ===========================================================================
.. m10_overflow_runs.rst  Run M10 and the chip-bench overflow runs
.. ===========================================================================

============================================
Run M10: overflow runs of the chip testbench
============================================

Release 1.3 left five mutants of the mended input scheduler alive in the
sign-off mutants check (runs M9, SO25, CI20, SO27), because no run of the
chip testbench overflowed a live port. Each failed an input unit run, which
the check does not count. Three runs now drive the same paths from the pins.
The twelve runs of ``design.json`` are the most that the sign-off command
takes there (a thirteenth is refused with ``bench/runs: 13 runs (at most
12)``, scratch run S13), so the three stand in ``signoff/leyburn.toml`` as an
extra bench of the same top.

1 Runs
======

All three run at 192 kHz into 256x on the 48 kHz family with an override
step of 1.05 times the ratio (0x86666666). Every slot of every port carries
one noisy tone, and the frames that any port can drop in a stall carry zeros
on every port. A member that gives zeros for a frame that it dropped, or
skips one that its reference dropped, then reads what its reference reads,
so the members of a group give one stream when pairing and offset switch
follow Interface section 9.1. At the exact ratio a full buffer has no room
at the pull where a member gives zeros, so it drops again outside the zeroed
frames; a scratch run at 0x80000000 showed this (OVERFLOW after the last
stall, outputs differing from period 14668).

The runs are given in the table below, with their wall time on the RTL.

==================  ===============================================  ====================================  =======
Run                 Stimulus                                         Checks                                Time
==================  ===============================================  ====================================  =======
overflow            Ports 0 to 3 in group 0, port 1 leading by 63,   OVERFLOW on every port after each     4.1 s
                    port 2 lagging by 63, port 3 leading by 62 BCLK  stall, no UNDERFLOW or LOST, all
                    periods; stalls of 38, 28 and four of 7 frames   LIVE; all 16 outputs one stream
                    ending 40, 0, 88, 48 and 8 periods into a frame
overflow_groups     Ports 0 and 3 in group 0, ports 1 and 2 in       The same flags; one stream in each    4.4 s
                    group 1, started about 30 frames later; port 3   group
                    lagging port 0 and port 2 leading port 1 by 62
overflow_return     Port 0 alone in group 1, port 1 alone in group   Port 0 reference of group 0; FILL 0   4.4 s
                    0; 17 steps of stall, park of port 0 in group 2  and FILL 1 within 8 words; both LIVE
                    until it drops, and return to group 0 timed      with OVERFLOW, no UNDERFLOW or LOST
                    half a core cycle later each step
==================  ===============================================  ====================================  =======

2 Survivors
===========

Each survivor was applied to the sign-off's mutated netlist of run SO27
(``+signoff_mutant=N``) with the three runs. The result is given below.

=======  =====================================  ========  ===============  ===============  ======================================
Mutant   Change                                 overflow  overflow_groups  overflow_return  First failing check
=======  =====================================  ========  ===============  ===============  ======================================
none     none                                   pass      pass             pass
20       port 0's drop delay, bit 8 stuck at 1  FAIL      pass             pass             port 1's outputs differ from period 10541
21       port 2's switch frame read on the      pass      FAIL             pass             group 1 outputs differ from period 11169
         count of group 0 for group 1
27       port 1's dropped flag lost             FAIL      pass             pass             port 1's outputs differ from period 10946
94       port 1's drop delay, bit 0 stuck at 0  FAIL      pass             pass             port 1's outputs differ from period 10541
104      port 0's offset switch never taken     pass      pass             FAIL             FILL of port 0 up to 23 words below port 1
=======  =====================================  ========  ===============  ===============  ======================================

With the first stall alone and its end moved 16 BCLK periods at a time,
mutant 94 failed at every end, 20 at ends 16 to 72, and 27 at 0 and 80 to
112; 21 failed at ends 112 to 32 in ``overflow_groups``, whose stall ends
were then placed in that range. Mutant 104 fails only where a return falls
within about a core cycle of the shared frame completion, which is the step
two core cycles before the BCLK edge; core periods of 7.290 and 7.300 ns
also catch it.

3 Sign-off
==========

Run M10 is ``signoff run signoff/leyburn.toml --only
lock,design,bench,coverage,mutants -j 6`` in a clone of 0946fed. Bench,
coverage and mutants pass (lock is not applicable outside the project's
folder), and the mutants check fails only on its pending row, which no
longer has a miss to cover::

    pass  all          93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    pass  control      95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    fail  pending/all  nothing fails under the pending row leyburn:mutants:all: remove the row
    note: all: 83.3% by the design's own bench alone, which is what binds at a release

The survivors are 6, 15 and 90, those of release 1.1. Coverage reads
99.22% of lines and 97.60% of branches with the extra bench, and 98.6% and
96.7% from the twelve runs alone.

4 Not checked
=============

Each scheduler survivor is caught by one run only. The OUT_STOPPED check
inside each stall and the per-stall OVERFLOW check have not been seen to
fail. A misread inside the zeroed frames is not visible. A sign-off with
``--release`` counts the twelve runs alone and would read 83.3%.
