.. ===========================================================================
.. d7_release_1_3.rst  Release 1.3 mends and the first layout of them
.. ===========================================================================

======================================================
Release 1.3: the mended scheduler and its first layout
======================================================

Release 1.3 mends five faults of the input scheduler and the round
controller, found by simulations at the chip pins of release 1.2 with legal
input, and lays the chip out once from the changed RTL. No ECO or metal
change is used: the layout is a new run of the unchanged flow, and no ECO
script of an earlier release is left that the new layout no longer needs.
The chip testbench and its cases stay locked, so each fault has a run in the
unit bench of its block that fails on the RTL of release 1.2 (c99e2fc) and
passes on the mended RTL.

The first full layout of the mended RTL, run D7 at 372111c, misses three
targets (section 4), so no clean release run was made and release 1.3 is not
complete. This record gives the mends, their tests and the layout runs so far.
The clock-tree and hold closure that followed, and the release run, are
recorded in ``r13_release_1_3.rst``.


1 Faults, mends and tests
=========================

The faults and their mends are the following.

1. A member that led the reference across the release read zeros for frame 0,
   so its streams never matched the others for identical input. Frame 0 is
   now the oldest frame that every live member holds, placed in pull steps
   1 and 2.
2. A member whose frames completed in the reference's core cycle was never
   LIVE, and a lower port one cycle behind a higher one was admitted two
   frames late. Pairing now happens at once on completions in one cycle,
   ports of an empty group are admitted together, a timely frame that finds
   no reference ready is taken again a cycle later, and a port waiting with
   its first frame keeps it.
3. A port read faster than written stopped flagging UNDERFLOW from 64 frames
   ahead and played frames 128 frames old. A starved port now counts, in 8
   saturating bits, how far the frame due runs ahead of its newest frame.
4. After the reference dropped a frame that a lagging member kept, the member
   was read a frame off for good, and at 0.75 of the ratio a leading member
   fell behind. Both gaps are now timed between completions, written or
   dropped, a drop counting 5/128 of the frame period after its event, and a
   member paired again after a drop keeps its old offset for the frames it
   holds until the group reaches its switch frame.
5. RUNNING stayed 1 through an output reset, and the first words after it
   carried the old segment. RUNNING now falls when the group's ready falls,
   and the group is retired at the next round start.

The unit runs that show each fault are listed below, with the first failing
message of each on c99e2fc. Every run passes on the release RTL (run U3).

=====  =========================  ==================================================================
Fault  Unit run                   First message on c99e2fc
=====  =========================  ==================================================================
1      input start_lead           pull 1 port 0 frame 11, group frame 12
2      input pair_same            ports 0 and 1 have their first frames in cycle 2141, live in
                                  cycles 2142 and -1
2      input pair_four            ports 1 to 3 never live
2      input pair_lag             port 1 live 2141 cycles after its first frame, limit 716
2      input pair_lead            port 0 live 1553 cycles after its first frame
3      input underflow_far        pull 143 silent without underflow, group frame 151 (634 wrong
                                  frames, such as frame 87 at group frame 215)
4      input drop_stall           pull 70 port 0 frame 81, port 1 frame 80, newest drops 77 and 76
4      input drop_slow            pull 154 port 0 frame 163, port 1 frame 160, more than 2 apart
5      resampler                  group 0 still running 5 cycles after group_ready fell, 0 round
       sinc64_output_reset        starts since
=====  =========================  ==================================================================

The first mend (3faebb0, e801469) was run against these tests before it was
laid out, and four runs still failed on it, each for a fault in the mend:

* ``pair_lead`` and ``pair_lag``: a port waiting with its first frame, whose
  next frame then met the reference's in one cycle, was admitted on the
  second frame. It now keeps the frame it waited with.
* ``drop_stall``: a decision at a dropped reference frame paired as if the
  drop added a frame. The nearer completion now gives the count at a written
  and a dropped frame alike.
* ``drop_slow``: a member paired again after a drop moved its offset at
  once, read one held frame early and skipped the next read, so a member that
  dropped more kept dropping more (38 drops against 63, 24 frames behind).
  It now keeps the old offset until the switch frame, and both ports drop 38.

Three more runs cover mutants of the mended logic that the chip testbench
cannot reach (section 3): ``drop_lead`` (port 1 leading by 60 to 63 BCLK
periods with its own drop deciding its pairing), ``drop_slow2`` (``drop_slow``
with port 2 as the member) and ``drop_group`` (GROUP 0x11, the switch frame
judged against group 1's count while group 0 runs 32 frames behind).


2 Mutants
=========

The sign-off mutants check runs the locked chip testbench only. Runs M5
(e801469) and M6 (372111c) are ``signoff run --only coverage,mutants`` (M6
with lock, design and bench as well) at six jobs. Both pass.

=====  =========  ====================  ======================  ===============================
Run    RTL        All modules           Control logic           Survivors
=====  =========  ====================  ======================  ===============================
M5     e801469    27 of 30 (90.0%)      18 of 20 (90.0%)        6, 15, 25, 90, 96
M6     372111c    26 of 30 (86.7%)      16 of 20 (80.0%)        6, 15, 20, 26, 90, 94, 100, 105
=====  =========  ====================  ======================  ===============================

The bars are 85% and 70%, so M6 passes the first with none to spare.
Survivors 6, 15 and 90 are those of release 1.1 (run M4), each caught by
the unit-bench check named in that record. The survivors in the mended
scheduler are listed below with the unit run that fails on each. Each
mutation was applied to a copy of the RTL for its one port and the run
built against it.

========  ====================================================  ======================================
Survivor  Mutation                                              Unit run that fails
========  ====================================================  ======================================
25, 26    port 1's drop flag not kept at the start of a         drop_slow (83 errors), drop_lead
          pairing, so it moves its offset at once
94, 96    bit 0 of port 1's drop delay stuck at 0, so its       drop_lead (36 errors, leads 62 and 63)
          drops count about 2.5 BCLK periods early
100       port 2's switch frame always taken as reached         drop_slow2, drop_group (83 errors each)
20        port 2's switch frame judged on the count of group    drop_group (83 errors)
          (g and 2)
105       port 0's move flag not cleared at the switch          none
========  ====================================================  ======================================

Run M7 (``signoff --only lock,design,bench,coverage,mutants -j 6`` on the
RTL of ee9d991, after the area cut of section 4, as in CI run CI16) drew a
new sample and caught 25 of 30, under the bar of 26, and 16 of 20. Its new
survivor 20, bit 8 of port 0's completion age stuck at 1 in the drop delay,
counts port 0's drops about 1.8 BCLK periods late; the input run
``drop_reference`` (port 1 leading by 62 and 63 BCLK with port 0's last two
completions dropped) fails on it with 24 errors. The miss stands in
``signoff/pending``.

Survivor 105 changes a register of port 0 that a pairing sets only while
port 0 is live and waits to be paired against a lower port, and no port
lies below port 0. No run reaches it, and that rests on reading the RTL,
not on a proof.

That reading was wrong. The reference follows LIVE one core cycle late, so
a GROUP write that returns port 0, after a drop, to a group whose reference
is a higher port leaves one cycle in which port 0 is paired against that
port. Unit run ``drop_return`` reaches it (record
``runs/r13_release_1_3.rst``, section 5).



3 Layout runs
=============

Each layout run is ``make gds`` in a fresh clone with ``build/`` empty, at
the thread counts of the Makefile. The first three were stopped, each on a
cause read from its log, and the RTL was changed before the next:

* D7a (3faebb0) was stopped in the tree stage when the mends changed
  (e801469).
* D7b (e801469) read -5.421 ns at placement before repair, at the frame 0
  choice: a chain of four compares behind the group and reference selects,
  12.1 ns deep. The pull gained two steps, and pairing went back to the
  registered reference with one retry (6b9d6e0).
* D7c (6b9d6e0) left one path at -0.431 ns after global placement, from the
  GROUP register through the membership compare. Membership is registered
  at step 1 (372111c).

Run D7 at 372111c ran to the GDS in 6,101 s (102 min). Its stage times are
given below beside release 1.2's.

====================  ==========  ==========
Step                   D7          R10 (1.2)
====================  ==========  ==========
synth                       75 s        53 s
global_place               189 s       126 s
place                      129 s        84 s
cts                        615 s       382 s
route                    1,900 s     1,205 s
eco_hang                   848 s       374 s
eco_shift                  731 s       700 s
eco_func                   417 s       456 s
eco                        388 s       388 s
gds                        487 s       428 s
====================  ==========  ==========

The flow's own final report gives func setup +0.093 ns and hold +0.050 ns.
Run SO18 (``signoff --only design,bench,size,placement,parasitics,corners,
slack,clocks,power,goals,constrained,exceptions,sdc,routing,record --record
-j 8`` on D7's build) reads::

    FAIL  clocks       23 of 25 items passed, 344 s
          fail slew/func/typ_1p20V_25C: 207.05 ps (at most 150),
          u_core.u_engine0.g_bank[7].state_register[35]$_DFF_PN0_/CLK; 14 of 9463 pins over
    PASS  slack        42 of 42 items passed
    PASS  goals        5 of 5 items passed

with setup +0.282 ns, hold +0.062 ns, power 56.683 mW (estimate), 120,837
synthesis cells and a wire length of 4.012 m. The record it wrote stays in
D7's clone, since the layout is not that of a release.

The own clock check (run CK1, ``make check-clocks`` on D7) reads::

    CORE_CLK rise    8434    2.723    2.971    3.498    0.775     3.50     0.60  FAIL
    DSD_CLK rise       54    1.667    1.877    2.187    0.520     3.50     0.50  FAIL

and the own utilization check 52.61% at the floorplan (limit 52.5%).

Run SO19, the whole sign-off on D7's build at six jobs, reads SIGNOFF FAIL
with 26 checks passing: only clocks fails, on the same slew, and electrical
and routing are open only on their ``tool:`` rows. DRC, LVS (25 of 25),
antenna, IR, equivalence, crossings, gatesim (24 of 24), coverage, mutants
(26 of 30, 16 of 20, the survivors of M6), goals (5 of 5) and the record
against SO18's file pass.


4 Causes of the misses
======================

The scheduler grew from 885 to 1,229 flops (Yosys generic synthesis of the
module alone, 5,129 to 7,860 cells), which raised the utilization at the
floorplan from 51.10% to 52.61%. Commit ee9d991 removes 112 flops: the
per-port frame period, whose place the gap since the previous completion
takes, a step-1 copy of the reference's oldest frame, and one of two
prepared wanted frames. Synthesis, floorplan and scan of ee9d991 in a
scratch clone give 52.40% (run UT1, PASS).

The tree report of D7 (run TM3, ``runs/tm3_d7_tree.txt``) shows the cause
of the slew. Below the gates 158 buf_8 leaves drive nets of 266 um mean
span at up to 207 ps (184 leaves at 153 um and 127 ps in R10). The 127
registers of each engine 0 bank lie over 710 x 502 um, and the builder
placed each bank's eight leaves near the gate, so a leaf reaches registers
285 um away. The ECO hang round raised those leaves to buf_8 for slew, which
could not shorten the wires, and made bank 7 the earliest CORE_CLK branch
(2.723 ns) while resampler registers arrive at 3.498 ns. In the BCLK and
DSD_CLK trees a register more than 200 um from its leaf driver gets a leaf
buffer of its own; the same rule below the CORE_CLK gates, or placement that
keeps each engine's banks together, was not tried.


5 Not done or not checked
=========================

* No clean ``make signoff`` of release 1.3 was made, so no release is tagged
  and the views, the strict antenna check and the Pad.fR count were not run
  on D7.
* The unit runs do not cover a lagging member's own drop deciding its
  pairing, nor the drop timing of ports 2 and 3 (section 2).
