.. ===========================================================================
.. r13_release_1_3.rst  Release 1.3 closure: clock trees, hold, release run
.. ===========================================================================

======================================================
Release 1.3: clock-tree closure and the release run
======================================================

The first layout of the mended RTL (run D7, record ``d7_release_1_3.rst``)
missed the register clock-pin slew of sign-off, the CORE_CLK and DSD_CLK
skew and the utilization at the floorplan. The utilization was mended in
the RTL (ee9d991, run UT1). This record gives the clock-tree change that
mends the rest, the hold miss that its first clean run showed, and the
release run. The RTL is that of ee9d991 throughout; only the flow
changed (12b22f5, 85894f1).


1 Leaves over two clusters
==========================

Run D8, the first ``make gds`` of ee9d991, ended when the machine was
replaced in its ECO hang round, and no figure of it was kept; its log had
shown engine 1 bank leaves raised for a clock-pin slew of up to 0.539 ns at
the slow corner. The tree stage was therefore tried on its own, on
ee9d991's placement (``make place``, then ``flow/cts.tcl`` with
``CTS_TREE_ONLY=1``; figures are placement estimates at the slow corner).

Run CT12, the flow of ee9d991, showed the cause. The builder gives some leaf
buffers registers from two or three places far apart: 60 leaves reached
registers over 200 um away (89 over 150 um), all below clock gates or in the
DSD_CLK tree. Engine 1's bank leaves drove four registers each over up to
507 um, and each scheduler stage gate had a leaf with six registers in two
groups 250 um apart. In the DSD_CLK tree 40 of the 54 registers lay over
200 um from their leaf, so the long-leaf rule gave each a buffer of its
own, one level deeper than the other 14. The free-running CORE_CLK tree had
no leaf over 200 um.

The tree stage now cuts such leaves (``flow/cts.tcl``, section "Leaves over
two clusters"). A leaf that reaches a register over 150 um away has its
registers split at the widest gap along the longer side until each group
spans at most 200 um (width plus height). The first group keeps the leaf
and each other group gets a copy of it, each buffer at the centre of its
group and driven from the leaf's own input, so every register keeps its
depth. Sizing, balancing and the rest of the tree stage are unchanged.

=====  ===========================  =========  ============  ==============  ==============
Run    Rule                         Leaves     Worst gated   CORE_CLK ins.,  DSD_CLK ins.,
                                    over       clock-pin     skew (ns)       skew (ns)
                                    150 um     slew (ns)
=====  ===========================  =========  ============  ==============  ==============
CT12   none (flow of ee9d991)       89         0.186         3.550, 0.531    2.333, 0.277
CT13   below CORE_CLK only          3          0.152         3.550, 0.567    2.332, 0.277
CT14   every tree (12b22f5)         3          0.152         3.486, 0.436    2.029, 0.093
=====  ===========================  =========  ============  ==============  ==============

CT14 cut 96 leaves and added 41 copies; no register was left for the
long-leaf rule. The BCLK trees had no leaf over 150 um and are as in CT12.


2 First clean run: hold in shift
================================

Run R12 was one ``make signoff`` in a fresh clone of 12b22f5 with ``build/``
empty. Its placed database equals CT12's (SHA-256 ``f3d33916d092...``). It
wrote the GDS in 100 min and was stopped there, since its sign-off could not
match the committed record of release 1.2. The own checks and a sign-off
run with ``--record`` (SO20) were then run on its build by hand.

=================================  ==============  ==============  ===========
Figure                             D7 (372111c)    R12 (12b22f5)   Limit
=================================  ==============  ==============  ===========
Register clock-pin slew, typical   207.05 ps       88.75 ps        150 ps
CORE_CLK insertion, skew           3.498, 0.775    3.304, 0.558    3.5, 0.6
DSD_CLK insertion, skew            2.187, 0.520    1.867, 0.202    3.5, 0.5
SCAN_CLK insertion, skew           not read        3.304, 0.558    3.5, 0.6
BCLK0-3 worst skew                 0.315           0.314 (BCLK1)   0.5
Utilization at the floorplan       52.61%          52.40%          52.5%
Setup, worst (sign-off)            +0.282 ns       +0.483 ns       >= 0
Hold, worst (sign-off)             +0.062 ns       -0.342 ns       >= 0
``power_mw`` (estimate)            56.683          54.922          goal 58.5
``clock_power_mw`` (estimate)      not read        15.578          goal 20.0
=================================  ==============  ==============  ===========

The ECO hang round of R12 raised the leaves of one branch net for slew (a
tap-tree net at 0.235 ns, slow), against the engine bank leaves of D7 and
D8. SO20 failed on one item only: hold in shift at the slow corner,
-0.342 ns from the input ``spi_cs_n`` into the first stage of the SPI
synchronizer, 1 of 28,606 endpoints. That pad drives the register alone,
and the shift round's hold repair stopped with RSZ-0064 at -0.503 ns there
and inserted nothing, while it mended ``spi_sclk`` and ``spi_mosi`` with
delay cells. In release 1.2 the same path was not the worst, and in D7 the
sign-off hold was +0.062 ns.

Commit 85894f1 adds a step after each ECO round's hold repair: an endpoint
still under 0 gets a ``sg13g2_dlygate4sd3_1`` in front of its pin, at most
three passes. On R12's final database one such cell took the endpoint from
-0.36 to +0.41 ns.


3 Layout of the release
=======================

Run D10 is the layout of 85894f1, built in the working tree from R12's
stages up to the route, which have the same inputs (the content stamps of
the Makefile took them as they were). Only the ECO rounds and the GDS were
run again, from 06:00 to 06:40, beside CI run CI18. In the shift round the
resizer again stopped at -0.503 ns at ``spi_cs_n`` (RSZ-0064), and the new
step put one delay cell in front of that pin, after which the worst hold in
shift read +0.050 ns. The later rounds and the GDS ran as in R12.

Run SO21 (``signoff --only design,bench,size,placement,parasitics,corners,
slack,clocks,power,goals,constrained,exceptions,sdc,routing,record --record
-j 8`` on D10's build, 13 min) reads SIGNOFF PARTIAL with 13 checks passing
and routing open only on its ``tool:`` row:

* slack 42 of 42: setup +0.483 ns (func, slow), hold +0.034 ns (shift,
  slow), +0.051 ns in func (fast);
* clocks 25 of 25, register clock-pin slew 88.75 ps at the typical corner;
* goals 5 of 5: ``power_mw`` 54.923 and ``clock_power_mw`` 15.579
  (estimates), load 72.82%, no underrun, die area at the limit;
* 120,314 synthesis cells, 58,276 logic cells, wire length 3.970 m.

It wrote ``runs/signoff.csv``, which commit 414a29c carries, so that the
release run's record check compares with the layout that it repeats.

The own clock check on D10 reads CORE_CLK 3.304/0.558 ns, DSD_CLK
1.869/0.202 ns, BCLK1 0.323 ns (the worst BCLK skew) and SCAN_CLK
3.304/0.558 ns. The tree report (run TM4, ``runs/d10_core_clk_tree.png``)
gives a register clock-pin slew of 90 ps at worst (CORE_CLK) at the typical
corner; the write clock pin of ``u_eb2``'s SRAM reads 196 ps (166 ps in
release 1.2), which sign-off does not judge for an SRAM. The clock gate
enables (run GP1, ``make report-gate-paths``, func) keep +0.998 ns of setup
and +0.445 ns of hold at worst.


4 The release run
=================

Run R13 was one ``make signoff`` in a fresh clone of 414a29c with
``build/`` empty, at the Makefile's thread counts, from 06:53 to 09:11
(2 h 18 min, exit 2). It wrote the GDS in 79 min (cts 507 s, route
1,256 s, ECO rounds 2,013 s, gds 413 s), then the views (100 s), the own
checks (2,409 s) and the sign-off SO22 (3,565 s) side by side. Its placed
database, final database and GDS equal those of D10 (SHA-256
``f3d33916...129c0b``, ``496223d3...7c3a`` and ``9ae1c865...05aa``).

SO22 reads **SIGNOFF FAIL**: 26 checks pass; electrical fails; mutants and
routing are open on their pending rows.

* electrical: fanout 9 against Liberty's 8 at ``clk_split_32/X`` and
  ``clk_split_33/X``, in both modes at every corner, beside the bond-pad
  slew of its ``tool:`` row. The tree stage had split a branch net of 18
  loads under the tracker 1 divider root into two halves only. SO21 had
  left the electrical check out, so D10 did not show it;
* slack 42 of 42 (setup +0.483 ns, hold +0.034 ns), clocks 25 of 25
  (88.75 ps), record 19 of 19, goals 5 of 5 (``power_mw`` 54.923,
  ``clock_power_mw`` 15.579, estimates);
* DRC and LVS (25 of 25) clean; antenna, IR (0.065% and 0.043%,
  estimates), equivalence, RTL match, crossings, structure, macros, grid
  and gatesim (24 of 24) pass; coverage 98.59% of lines and 96.85% of
  branches;
* mutants 25 of 30 (bar 26) and 17 of 20, survivors 6, 15, 20, 21, 27, 90,
  94 and 104, as in run M7.

Every own check passes: the clock check (CORE_CLK 3.304/0.558 ns, DSD_CLK
1.869/0.202, BCLK0 1.854 ns insertion and BCLK1 0.323 ns skew at worst,
SCAN_CLK 3.304/0.558), the Gray buses (0.577 ns spread and 0.550 ns delay
at worst), internal slew (no pin over, least slack 0.068 ns), no signal
wire above Metal5, the strict antenna check (no marker), utilization
52.40%, scan shift (3,117/3,115/3,111 flops intact), the reset check (0 of
69 bits unknown), the bit-exactness proof (754 of 754 registers, 16,993 of
16,993 points) and its eleven plants. The Pad.fR count is 843.

Commit d1f79fb splits a clock net over the limit into as many parts as
eight loads need. Its tree-stage trial CT15 on the same placement leaves no
clock net over eight loads (antenna diodes aside), with the clock figures
of CT14. A scratch count of the loads on R13's final database, antenna
diodes aside, finds the two nets of SO22 and no other.


5 Starved members and mutant 104
================================

Mutant 104 of ee9d991 (survivor 105 of 372111c) keeps port 0's switch flag
set after its offset switch. A new input run, ``drop_return``, reaches it:
ports 0 and 1 on one BCLK run alone in groups 1 and 0, a stall of 70 frames
makes port 0 drop, and GROUP then returns port 0 to group 0 on the core
cycle in which both ports' frames complete. Port 0 is paired once against
port 1 before it becomes the reference, and its switch flag rises. With the
mutant applied by hand to a copy of the RTL, the flag stays set, every pull
ends port 0's starved count, and the run fails with 184 errors (first
``pull 263 port 0 live and silent without underflow``). It passes on
ee9d991 (run U3).

The same run with port 1 checked as well showed that fault 3 was not
mended everywhere. Two more runs give the case from the interface's rule
alone. Both ports of group 0 are starved at a step 1.5 times the ratio, so
the reference overflows at every frame and pairs port 1 again, and each of
port 1's offset switches ended its starved count. In ``underflow_regroup``
a GROUP write that moves only port 3, which is in reset, ends the count of
ports 0 and 1 as well.

=====================  ==========================================  ==========================
Run                    ee9d991 (U3)                                a57f831, ea09686 (U4, U5)
=====================  ==========================================  ==========================
``underflow_pair``     FAIL, 236 errors: port 1 silent without     PASS, 388 and 388
                       UNDERFLOW from 33 frames ahead (124         UNDERFLOWs, none silent
                       pulls), then 112 stale frames
``underflow_regroup``  FAIL, 400 errors, 300 after the write, on   PASS, 150 and 150
                       both ports                                  UNDERFLOWs after the write
``drop_return``        PASS                                        PASS
other 20 runs          PASS                                        PASS
=====================  ==========================================  ==========================

Commit a57f831 moved the gap by the step of the read offset in the cycle
in which the offset changes, at an offset switch or a pairing of a live
port, and ends the count only at a GROUP write that moves the port itself.
Its chip testbench passed 20 of 20 (run CB1), and the mutants check (run
M8) drew the same five survivors over all modules (25 of 30 against 26) and
18 of 20 in control logic, without mutant 104. Its layout, run D12, was
stopped in the route stage: the step came from the next-state logic of the
pairing, so the pairing decision, a subtraction and the 10-bit gap sum lay
in one cycle, and 37 pull registers of the scheduler missed setup at
placement before repair. The netlist had also come out slower in the
register-file counters (-1.427 ns at ``resampler_count[25]``), and the
repair strung 482 rebuffer cells in chains and left -2.614 ns.

Commit ea09686 takes the step as the difference between the read offset
and its copy one cycle older, so the gap moves one cycle after the offset
and the pairing logic is that of ee9d991. The 23 input runs pass (run U5),
the chip testbench passes 20 of 20 (run CB2), and the placement of run D13
meets setup (+0.082 ns after repair, 208 endpoints and -0.293 ns before)
with no rebuffer cell, at 52.43% starting utilization.


6 Not done or not checked
=========================

* Run D11 laid out d1f79fb in the working build (``make gds`` from its
  placement, 09:00 to 10:20): no clock net over eight loads at any stage,
  and the shift ECO round put delay cells at ``spi_cs_n`` and ``spi_mosi``
  (-0.506 and -0.495 ns to +0.050 ns). Run SO23 on it, with the electrical
  check this time, reads PARTIAL: fanout passes, electrical and routing are
  open only on their ``tool:`` rows, slack 42 of 42 (+0.431 and +0.033 ns),
  clocks 25 of 25 (89.97 ps), goals 5 of 5; it wrote ``runs/signoff.csv``.
  Its clean ``make signoff``, run R14, was cut off in its sign-off by a
  shutdown of the machine; the later runs are recorded in
  ``r15_release_1_3.rst``.
* The mutants miss (25 of 30 against 26) stays: the locked chip testbench
  does not reach the mended scheduler's drop, pairing and switch logic.
* The hold step of the ECO rounds acted on one endpoint only; it was not
  run on a damaged input.
* The tree-stage figures of CT12 to CT15 are placement estimates.
