..
   Run record, written by hand from the logs and reports named in it.

===========================================================
Release 1.3: release runs of the mended scheduler
===========================================================

The RTL of release 1.3 changed once more after the release run R13 (commits
a57f831 and ea09686, record ``r13_release_1_3.rst``, section 5). This
record follows the layouts of that RTL: two runs cut off by a shutdown of
the machine, the release run R15 of 32a2bbc, which failed two own checks,
the changes to the ECO rounds that those failures led to and their trials.


1 Runs cut off by the machine's shutdown
========================================

* Run R14, one ``make signoff`` in a fresh clone of 36f7b08 (the flow of
  d1f79fb, the RTL of ee9d991), wrote its GDS at about 12:47. Its placed
  database, final database and GDS equal those of D11 byte for byte. Its
  sign-off SO24 was still in the DRC check when the machine was shut down,
  so it gave no verdict. The commits after it changed the RTL, so R14 was
  not run again.
* Run D13, ``make gds`` of the RTL of ea09686, met setup at placement
  (+0.082 ns after repair) at 52.43% starting utilization and was in its
  ECO rounds at the shutdown.

Both builds were lost with the machine; their rows in ``runs.csv`` give what
their logs had shown before.


2 The release run R15
=====================

Run R15 was one ``make signoff`` in a fresh clone of 32a2bbc with
``build/`` empty, at the Makefile's thread counts, from 14:11. CI run CI20
ran beside it for 16 minutes, and later a record run and a tree report on
its database (both stopped or not used for the figures here). It wrote the
GDS at 16:18 (synthesis 63 s, cts 823 s, route 2,545 s, ECO rounds
2,771 s, gds 714 s).

========================================  ====================  ===========
Figure (own checks of R15)                R15                   Limit
========================================  ====================  ===========
Synthesis cells                           120,577               
Utilization at the floorplan, final       52.43%, 57.31%        52.5%
Flow setup, hold (final, func)            +0.266, +0.048 ns     >= 0
CORE_CLK insertion, skew (slow)           3.479, **0.676 ns**   3.5, 0.6
BCLK0 to 3 skew, worst                    0.417 ns (BCLK0)      0.5
DSD_CLK insertion, skew                   1.767, 0.085 ns       3.5, 0.5
Gray spread, ``u_eb0`` write pointer      **1.174 ns** (slow)   1.0
Gray spread, output write pointer         **1.070 ns** (slow)   1.0
Internal slew, top layer, strict antenna  pass                  
========================================  ====================  ===========

The clock check stops at the first mode that fails, so SCAN_CLK was not
read.

CORE_CLK skew: the latest registers were those of the output buffer words,
up to 3.479 ns, and the earliest the scheduler's staging registers at
2.802 ns (tree report TM5 on R15's final database). The tree stage had put
one or two delay buffers before each output word's gate, because on
placement estimates their registers came 0.1 to 0.23 ns before the mean.
Routed, the same words came after it: words 9 and 11 at 3.43 and 3.46 ns
against 3.02 ns for all CORE_CLK registers.

Gray spread: in the ``u_eb0`` write pointer the placer put bit 0's launch
register 370 um from its first stage, next to the write counter logic that
feeds it, and that bit took 1.17 ns against 0.38 to 0.47 ns for the other
eight. In the output write pointer the shift round's hold repair, which
times scan capture with every register on SCAN_CLK, put a delay cell on
two of the five bits (1.04 ns against 0.46 to 0.51 ns). The func
constraints do not check hold across the clocks, so the func rounds left
them.


3 Change to the ECO rounds
==========================

Commit ad2b32b, with the corrections 5b6db65 and ebcf816 and the
commit that carries this record:

* The hang round holds each clock gate to the mean of the CORE_CLK
  registers on the routed extraction (``flow/eco_hang.tcl``,
  ``eco_balance_gate_delays``): a gate whose registers lie more than 0.1 ns
  after it loses the last delay buffers of its chain, one for every
  0.1 ns, and from ebcf816 on a gate that lies more than 0.1 ns before it
  gets up to two ``sg13g2_buf_1``. On R15's route ad2b32b removed 17 delay
  buffers at 14 output word gates.
* The hang round then hangs each leaf above the gates whose registers lie
  more than 0.25 ns after the mean on the tree net whose arrival plus the
  leaf's own delay comes nearest the mean, one moved leaf to a net
  (``eco_rehang_late_leaves``, as the clock muxes' test inputs are hung).
  A first form without the limit of one leaf a net put six of fourteen
  leaves on one net and was stopped in the hang round.
* A func round puts a delay cell in front of each first stage of a Gray
  bus whose spread is over 0.6 ns at the slow corner, where the bit's late
  arrival lies more than 0.5 ns before the bus's latest bit
  (``flow/gray_balance.tcl``). The first form compared each bit's early
  arrival with the latest bit's late arrival. Since the derates put a bit's
  own early and late arrivals about 10% of its delay apart, it raised every
  bit, the latest included, and in trial D14 the output write pointer's
  spread grew from 1.103 to 1.198 ns; 5b6db65 compares late arrivals.


4 Trial D14
===========

Run D14 ran the ECO rounds of ad2b32b on a copy of R15's build, from its
route (the hang and shift rounds), and then the func rounds of 5b6db65 on
that shift round's database, by hand, with the finish step and the own
clock and Gray checks on the final database. It is a trial and gives no
release figure.

* Hang round: 17 delay buffers removed at 14 output word gates (words 9
  and 11 had 3.441 and 3.462 ns against a mean of 3.024 ns).
* Shift round: as in R15, two delay cells for hold misses that the
  repair left, hold +0.052 ns after them.
* First func round: on the shift round's extraction the ``u_eb0`` write
  pointer read 1.143 ns of spread and the output write pointer 1.103 ns
  at the slow corner. Nine delay cells went in (bits 1 to 8 of the
  ``u_eb0`` write pointer and bit 4 of the output write pointer), which
  gave 0.609 and 0.718 ns before the reroute. The second func round read
  setup +0.268 ns, hold +0.052 ns and 0.707 ns on the output write pointer,
  and added none.

========================================  =============  =============  ========
Own check, final database (slow corner)   R15            D14            Limit
========================================  =============  =============  ========
CORE_CLK insertion, skew                  3.479, 0.676   3.428, 0.626   3.5, 0.6
SCAN_CLK insertion, skew                  not read       3.428, 0.682   3.5, 0.6
BCLK0 skew (worst BCLK)                   0.417          0.417          0.5
DSD_CLK skew                              0.085          0.082          0.5
Gray spread, ``u_eb0`` write pointer      1.174          0.578          1.0
Gray spread, output write pointer         1.070          0.707          1.0
Gray delay, worst                         1.169          1.223          5.0
========================================  =============  =============  ========

The Gray buses pass. CORE_CLK and SCAN_CLK still fail. The tree report on
D14's final database (run TM6) puts the late end at ungated leaves south
of the core's centre (3.26 to 3.43 ns, the resampler's coefficient
registers the latest) and the early end below gates that came early on
the extraction: of the 213 leaves under 2.93 ns, 64 lie below the
scheduler's stage gates, 80 below the engines' bank gates and most of the
rest below the tracker, resampler, interpolator and register-file gates. In shift
the earliest pin is the clock pin of ``u_eb2``'s SRAM at 2.746 ns, the same
as in R13, so SCAN_CLK needs the late end under 3.346 ns.


5 Trial D15
===========

Run D15 is ``make gds`` of 21f1c2a on a copy of R15's build, from its
route: every ECO round, the finish step and the GDS ran as a clean run
would run them, and the own clock and Gray checks were run by hand on the
final database.

* Hang round: the gates' delay buffers as in D14 (17 removed), one
  ``sg13g2_buf_1`` added before each of nine early gates (the scheduler's
  four stage gates, engine 0's bank 7, interpolator next gate 7, tracker
  1's window gate and tracker 2's divider and window gates, 2.855 to
  2.924 ns against a mean of 3.024 ns), 14 late leaves hung on other
  nets, one branch's leaves raised for clock-pin slew and two clock mux
  test inputs hung again. On the hang round's own extraction the clock
  check read CORE_CLK 3.289/0.456 ns and SCAN_CLK 3.289/0.554 ns.
* Shift round: one delay cell for a hold miss that the repair left, hold
  +0.050 ns after it.
* First func round: 1.142, 0.913 and 1.036 ns of spread on the ``u_eb0``,
  ``u_eb2`` and output write pointers at the slow corner; 18 delay cells
  in two passes gave 0.609, 0.710 and 0.718 ns. The second func round
  read setup +0.307 ns and hold +0.052 ns, and added none.

========================================  ===============  ===============  ===============  ========
Own check, final database (slow corner)   R15              D14              D15              Limit
========================================  ===============  ===============  ===============  ========
CORE_CLK insertion, skew                  3.479, 0.676     3.428, 0.626     3.289, 0.457     3.5, 0.6
SCAN_CLK insertion, skew                  not read         3.428, 0.682     3.289, 0.553     3.5, 0.6
BCLK0 skew (worst BCLK)                   0.417            0.417            0.418            0.5
DSD_CLK skew                              0.085            0.082            0.079            0.5
Gray spread, worst bus                    1.174            0.707            0.706            1.0
Gray delay, worst bus                     1.169            1.223            1.264            5.0
Flow setup, hold (final, func)            +0.266, +0.048   +0.268, +0.052   +0.307, +0.052   >= 0
========================================  ===============  ===============  ===============  ========

D15 passes both checks that R15 failed.

Run SO26 (``signoff --only design,bench,size,placement,parasitics,corners,
slack,clocks,power,goals,constrained,exceptions,sdc,electrical,routing,
record --record -j 12`` on D15's build, 14 min) reads SIGNOFF PARTIAL with
13 checks passing and electrical and routing open only on their ``tool:``
rows: slack 42 of 42 (setup +0.390 ns, hold +0.049 ns), clocks 25 of 25
(register clock-pin slew 115.25 ps), goals 5 of 5 (``power_mw`` 56.216 and
``clock_power_mw`` 16.783, estimates). It wrote ``runs/signoff.csv``, so
that the next clean run's record check compares with this layout, which
a clean run of the same flow is expected to repeat (R16's placed and tree
databases equal R15's).

The other own checks on D15's final database, run by hand with the
Makefile's targets, pass: internal slew (no pin over, least slack
0.049 ns), no signal wire above Metal5 (74,777 nets), utilization 52.43%
at the floorplan and 57.32% final, the strict antenna check on the merged
GDS (no marker), scan shift (3,124/3,124/3,123 flops intact) and the reset
check (0 of 69 bits unknown). The bit-exactness proof reads the RTL, which
is R15's, and was not run again.

Run SO27, the whole ``signoff run`` at ten jobs from a clone of 3c64ffa on
D15's build (83 min), reads **SIGNOFF OPEN**: 26 checks pass, and only the
pending rows are open (mutants 25 of 30 and 17 of 20; electrical and
routing on their ``tool:`` rows). Record 19 of 19, goals 5 of 5, slack 42
of 42, clocks 25 of 25, DRC 0, LVS 25 of 25, antenna, equivalence,
crossings, structure, gatesim 24 of 24 and IR (0.071%, estimate) pass. D15
is a trial built from R15's route by hand-started stages, so SO27 is not
the release's verdict; the clean run of 3c64ffa or a later docs-only
commit is still to be made.


6 Release runs stopped
======================

Run R16, one ``make signoff`` in a fresh clone, was started at 5e37aa4 and
again at 5b6db65, and stopped each time in its flow when a trial showed
that the ECO rounds it carried still missed: at 5e37aa4 the Gray balance
of ad2b32b (D14's first func round), at 5b6db65 the CORE_CLK and SCAN_CLK
skew of D14. A third start at 21f1c2a, the flow of D15, was stopped in
its route stage, since its sign-off could not end within the session;
its placed and tree databases equal R15's byte for byte (SHA-256
``37d2a0b5...0306`` and ``968f8e1c...f200``). No release run of the current
ECO rounds has been made.


7 The release run R17
=====================

Run R17 was made in one fresh clone with ``build/`` empty. ``make gds``
ran at 66e26c6 from 22:42 to 00:27 (1 h 45 min). The chip testbench then
gained its three overflow runs (0946fed) and the mutants row left
``signoff/pending`` (2af1d8a, run M10), so the clone was moved forward to
474b8d1, which changes no input of the layout, and ``make signoff`` ran
from 00:27 to 01:53. The content stamps redid no stage, and the sign-off
SO28 took 5,121 s beside the views and the own checks.

The placed and tree databases equal R15's, and the final database and GDS
equal trial D15's, byte for byte (SHA-256 ``8e77e67e4806dd5f...`` and
``59ffc6b4468da6f8...``). The results are given below.

========================================  =================  ===========
Figure                                    R17, SO28          Limit
========================================  =================  ===========
Sign-off verdict                          SIGNOFF OPEN       PASS
Checks passing                            27
Setup, hold (sign-off)                    +0.390, +0.049 ns  >= 0
CORE_CLK insertion, skew (slow)           3.289, 0.457 ns    3.5, 0.6
SCAN_CLK insertion, skew (slow)           3.289, 0.553 ns    3.5, 0.6
Gray spread, worst                        0.706 ns           1.0
Mutants, all and control                  28/30, 19/20       26, 14
``power_mw``, ``clock_power_mw``          56.216, 16.783     58.5, 20.0
========================================  =================  ===========

The two open checks are the ``tool:`` rows of the bond-pad slew and of
the bond-pad pins above Metal5, which fail as in every earlier release.
Every own check passes (``own checks: all passed``), and the views and the
pad-exit report end with status 0. CI run CI21 on 474b8d1 passed 10 of 10
steps beside the sign-off.


8 Not done or not checked
=========================

* The hang round's new steps were run on R15's route only; their effect
  on another placement is not known.

* The delay cells of the Gray balance were not shown on a damaged input:
  the step acts only where a bus misses, which R15's layout gave.
* The gate-delay removal uses the placement-estimate step of the tree
  stage (0.1 ns a buffer) and does not time the tree again after each
  removal.
