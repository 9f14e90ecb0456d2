.. ===========================================================================
.. r8_release_1_0_1.rst  The clean make signoff of release 1.0.1
.. ===========================================================================

=================================================
Run R8: release 1.0.1 from a clean checkout
=================================================

Run R8 is ``make signoff`` at commit 161249b, in one call, in a fresh clone
whose ``build/`` pointed at an empty folder, at the thread counts of the
Makefile (8 for the stages, 12 for routing and the ECO rounds, ``-j 8`` for
sign-off). It started at 06:48 and ended at 08:49 (7,289 s by ``time``, exit 0). The sign-off run inside
it is SO9. Every figure of release 1.0.1 comes from this one call.

Release 1.0.1 changes the bench, the flow's records and CI, and keeps the
layout of release 1.0. The changes since R7 are these:

* The bench holds its loop bounds in variables, so that Verilator no longer
  unrolls the loops inside the tasks that it inlines (section 2).
* Bench run deskew_same feeds the same signal on every channel of every port
  and compares all 16 outputs with one another (section 3).
* Bench run deskew gains a sweep that catches the interpolator's
  boundary-term mutant (section 4, run M3).
* The die and core box are fixed values of the flow, and the floorplan check
  holds the layout to them (section 5).
* ``final.gds`` is written with zero GDS time stamps and every SPEF with a
  fixed ``*DATE`` line, and ``make views`` lists a digest of each view
  without its write time (section 6).
* ``make signoff`` ends with a count of the kit deck's Pad.fR markers
  (section 7).
* CI runs its function checks beside the flow (section 8).
* The pending rows name the runs of this release and the retry RT1
  (section 9).

1 Stage table
=============

Wall time and peak memory of each step, from
``build/flow/reports/stage_times.txt`` (made by ``flow/stage_table.py``). The
views, the own checks and sign-off run side by side after the GDS.

====================  ==========  ==========  ============
Step                   Wall time     Minutes   Peak memory
====================  ==========  ==========  ============
synth                       53 s         0.9        0.7 GB
floorplan                   20 s         0.3        0.4 GB
scan                         2 s         0.0        0.2 GB
pdn                          2 s         0.0        0.2 GB
global_place               187 s         3.1        1.1 GB
place                      123 s         2.1        1.0 GB
place_report_func           14 s         0.2        0.5 GB
place_report_shift          11 s         0.2        0.5 GB
cts                        413 s         6.9        1.3 GB
cts_report_func             24 s         0.4        1.2 GB
cts_report_shift            18 s         0.3        1.0 GB
route                     1218 s        20.3        6.5 GB
extract_route               21 s         0.3        0.5 GB
eco_shift                  349 s         5.8        6.4 GB
extract_eco_shift           22 s         0.4        0.5 GB
eco_func                   668 s        11.1        7.0 GB
extract_eco_func            22 s         0.4        0.5 GB
eco                        369 s         6.2        6.4 GB
finish                      23 s         0.4        0.7 GB
final_report_func           35 s         0.6        1.7 GB
final_report_shift          30 s         0.5        1.5 GB
gds                        431 s         7.2        2.1 GB
views                      103 s         1.7        0.9 GB
own_checks                 776 s        12.9        1.6 GB
signoff                   3222 s        53.7        8.9 GB
====================  ==========  ==========  ============

The rebuild to GDS took 4,053 s (68 min), against 4,328 s in R7, and
sign-off 3,222 s (54 min), against 8,257 s in SO8. Sign-off is shorter
because its bench, coverage, mutants and gatesim models now compile in about
a minute each (section 2); its longest check is now DRC (3,214 s). The whole
call took 2 h 1 min, against about 3 h 30 min for R7 and the 6 h limit.

Every stage database of R8 is byte-identical to R7's (section 5), and so are
the reports of the own checks (``clocks_func.txt``, ``clocks_shift.txt``,
``gray.txt``, ``slew.txt``, ``utilization.txt``) and of the final timing
(``timing_final_func.txt``, ``timing_final_shift.txt``). The own checks all
pass, and ``make own-demo`` shows each of them failing on its bad input.
``flow/slack_profile.tcl`` was not run again, because its inputs are
byte-identical to R7's.

Sign-off, run SO9
-----------------

Its closing lines follow, with notes left out and each failing item's
pending reason cut to ``[open: tool: ...]``.

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  placement    3 of 3 items passed, 82 s
    PASS  antenna      1 of 1 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 168 s
    OPEN  electrical   13 of 19 items passed, 169 s
            fail slew/func/slow_1p08V_125C: 20 pins over; worst IO_BOND_u_pad_scan_out1/pad 5.418 ns (at most 1.5) ... [open: tool: ...]
            fail slew/func/typ_1p20V_25C: 20 pins over; worst IO_BOND_u_pad_scan_out1/pad 3.513 ns (at most 1.5) ... [open: tool: ...]
            fail slew/func/fast_1p32V_m40C: 4 pins over; worst IO_BOND_u_pad_scan_out1/pad 2.46 ns (at most 1.5) ... [open: tool: ...]
            fail slew/shift/slow_1p08V_125C: 20 pins over; worst IO_BOND_u_pad_scan_out1/pad 5.418 ns (at most 1.5) ... [open: tool: ...]
            fail slew/shift/typ_1p20V_25C: 20 pins over; worst IO_BOND_u_pad_scan_out1/pad 3.513 ns (at most 1.5) ... [open: tool: ...]
            fail slew/shift/fast_1p32V_m40C: 4 pins over; worst IO_BOND_u_pad_scan_out1/pad 2.46 ns (at most 1.5) ... [open: tool: ...]
    PASS  slack        42 of 42 items passed, 172 s
    PASS  crossings    9 of 9 items passed, 172 s
    PASS  corners      12 of 12 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  bench        20 of 20 items passed, 356 s
    PASS  macros       11 of 11 items passed, 425 s
    PASS  constrained  19 of 19 items passed, 445 s
    PASS  clocks       25 of 25 items passed, 445 s
    PASS  exceptions   3 of 3 items passed, 445 s
    PASS  sdc          27 of 27 items passed, 445 s
    PASS  coverage     3 of 3 items passed, 648 s
    PASS  grid         15 of 15 items passed, 650 s
    OPEN  routing      5 of 6 items passed, 815 s
            fail top_layer: 43 nets above Metal5: core_clk on TopMetal2 at 385.000 105.000 um ... [open: tool: ...]
    PASS  power        8 of 8 items passed, 879 s
    PASS  gatesim      24 of 24 items passed, 1143 s
    PASS  ir           2 of 2 items passed, 1209 s
    PASS  rtl          6 of 6 items passed, 1223 s
    PASS  lvs          25 of 25 items passed, 1383 s
    PASS  mutants      2 of 2 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 3214 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN leyburn (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults

``make signoff`` printed, after the verdict::

    own checks: all passed
    SIGNOFF OPEN leyburn (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults
    views exit 0
    own_checks exit 0
    signoff exit 0
    pad_exit exit 0

The verdict is SIGNOFF OPEN, as in SO8. 28 checks pass, four have nothing
to judge, and electrical and routing fail only on the items of their
``tool:`` rows. The record check passes 19 of 19, so ``runs/signoff.csv``
was not renewed: no recorded figure moved.

Before and after, from ``build/signoff/leyburn/report.json`` of each run:

=================================  ============================  ============================
Figure                             SO8 (R7, commit b7c6177)      SO9 (R8, commit 161249b)
=================================  ============================  ============================
Verdict                            SIGNOFF OPEN, 28 pass         SIGNOFF OPEN, 28 pass
Failing, not on a tool: row        none                          none
Setup, func slow, typ, fast        +0.185, +2.972, +3.217 ns     +0.185, +2.972, +3.217 ns
Setup, shift slow, typ, fast       +9.617, +14.667, +17.314 ns   +9.617, +14.667, +17.314 ns
Hold, func slow, typ, fast         +0.154, +0.205, +0.093 ns     +0.154, +0.205, +0.093 ns
Hold, shift slow, typ, fast        +0.047, +0.146, +0.091 ns     +0.047, +0.146, +0.091 ns
Bond-pad slew, slow, typ, fast     5.418, 3.513, 2.46 ns         5.418, 3.513, 2.46 ns
Clock-pin slew, typical            105 ps                        105 ps
Power, func workload, typical      90.432 mW, estimate           90.432 mW, estimate
Static IR drop                     0.111% (1.34 mV), estimate    0.111% (1.34 mV), estimate
Cell area, utilization             1,228,151 um2, 57.79%         1,228,151 um2, 57.79%
Wire length, vias                  3,817,190 um, 494,205         3,817,190 um, 494,205
Timed and excepted endpoints       62,514 and 328                62,514 and 328
Coverage, lines and branches       99.15%, 98.01%                99.15%, 98.01%
Mutants, all and control           28 of 30, 19 of 20            28 of 30, 20 of 20
Bench                              19 of 19 (eleven runs)        20 of 20 (twelve runs)
Gate-level bench                   22 of 22                      24 of 24
Load and underruns                 72.82%, 0                     72.82%, 0
Logic cells read by sign-off       56,926                        56,926
Pad.fR markers (not counted)       843                           843
Sign-off wall time                 8,257 s                       3,222 s
=================================  ============================  ============================

2 Bench compile time
====================

CI took 84 and 87 min in runs CI8 and CI9, and the function checks were 74
min of that. The bench itself runs in about 15 s of CPU. The time went into
the C++ compile of the Verilator models. In the bench model of CI9,
``Vbench_leyburn_tb__0.cpp`` held 59 MB in one function, the coroutine of
the main ``initial`` block, and took from 23:18 to 23:53 to compile with
``-O1``; the coverage model's took until 00:05. Verilator inlines every task
at each call and unrolls a loop whose bound is a literal, so the 16-channel
and 64-word loops of ``check_channels`` and ``check_stream``, and the SPI bit
loops of every register access, were copied at every call site.

The bench now holds those bounds in variables that never change
(``count_16``, ``top_15`` and the like). The coroutine falls to 4.5 MB and
the model compiles in about 65 s. Every run's log is the same as before apart
from the run time and the line of ``$finish``. Run FN1 (``--only
lock,design,bench,coverage,mutants -j 8``) took 326 s against 4,458 s in CI9,
with the same coverage, mutants and bench figures.

3 Deskew on all 16 outputs
==========================

Bench run deskew_same (twelfth run) uses the ports, skews and rates of run
deskew with one signal on every channel of every port: a sine of 23.9 frames'
period and amplitude 0.33 with noise of +/-2,500 LSB. Port 0 is the
reference of group 0, port 1 lags it by 63 BCLK periods, port 2 leads by 63
and port 3 lags by 31.5, where 63 is half a frame less one BCLK. The input is
176.4 kHz and the output 256x on the 44.1 kHz family. From the period in
which output 0's model stream starts to the end of the capture, every output
is compared with output 0 bit by bit, and output 0 with its model stream.

The results of SO9 are given below. Each start prints 16 lines of the form
``deskew_same: output 15, 4557 DSD bits compared from period 1958`` and
``model stream from period 1958, 4096 bits compared on channels 0001``.

=================================  ==================================================
Item                               SO9
=================================  ==================================================
Ports and reference                four in group 0, port 0 the reference
Skews against port 0               +63, -63 and +31.5 BCLK periods (ports 1, 2, 3)
Input rate and DSD mode            176.4 kHz, 256x on the 44.1 kHz family
Bits compared on each output       4,557, outputs 0 to 15, from DSD period 1,958
Output 0 against the model         4,096 bits
RTL (bench)                        BENCH PASS, no mismatching bit
Synthesized and final netlists     BENCH PASS from three random starts and all
(gatesim)                          ones on each, eight runs
=================================  ==================================================

The twelve runs take 25.8 s of CPU together in SO9's bench logs, under the
bench limit of 40 s. Run deskew takes 11.2 s of that, deskew_same 0.6 s.

Run deskew stays, because it catches slot and port mapping faults that one
signal on every channel cannot. The comparison was seen to fail on three
damaged copies of the case, run with the bench binary outside the project:
port 2's samples one frame early (6,504 mismatching bits, first on output
8), one sample changed by 1 LSB on port 3 (336 bits, output 13) and port 0's
samples halved (output 0 off its model stream, then no bits compared).

4 Interpolator survivor
=======================

Run M3 (``runs/m3_survivors.rst``) records the test. In short, the recorded
reason of mutant 105 was wrong: SPI writes 347 core cycles apart fall within
one 388.3-cycle segment whenever the first lands in its first 41 cycles. Bench
run deskew now ends with a sweep that moves ports 1 to 3 out of group 0 and
back on every core cycle of a 44.1 kHz segment, and the mutant is caught
(control draw 20 of 20 in M3). The reasons of survivors 6 and 14 were
checked against the RTL and stand. Run FN2 repeated bench, coverage, mutants
and gatesim on the merged bench with the netlists of R7: all pass, with
survivors 6 and 14 only.

SO9 gives the same outcome: mutants 28 of 30 over all modules and 20 of 20
in control logic, with survivors 6 and 14 only. The sweep of run deskew
prints ``sweep: 416 steps, 31914 periods compared on every pair, 0
mismatching`` on the RTL, and passes in all eight gate-level runs of deskew.

5 Frozen outline
================

``flow/floorplan.tcl`` used to size the core from the synthesized cell area
on every run. The die (2,556 um square) and the core box (355.20, 355.32 to
2,200.80, 2,199.96 um, on the rows' grid) are now values in
``flow/setup.tcl``, derived in the specification, section 7.1, from the
synthesis of the frozen RTL (run P4). The floorplan check holds the die and
core box to those values in database units and reports the utilization that
they give. A die moved to 2,600 um fails it (damage case ``moved_outline``
of ``make check-demo``)::

    caught      moved_outline: FAIL  outline        die 2600.00 x 2600.00 um, core (355.20, 355.32) to (2200.80, 2199.96) um, frozen die 2556

With R7's ``synth.v`` the new floorplan stage wrote a ``floorplan.odb``
byte-identical to R7's.

In R8 every stage database from ``floorplan.odb`` to ``final.odb`` (floorplan,
scan, pdn, global_place, place, cts, route, eco_shift, eco_func, eco and
final) is byte-identical to R7's, and so are ``final.def`` and the placed and
routed pictures (``runs/r6_place_units.png``, ``runs/r6_routed.png``). The
frozen outline therefore changes nothing in the layout. The floorplan check
of R8 reads::

    PASS  outline        die 2556.00 x 2556.00 um, core (355.20, 355.32) to (2200.80, 2199.96) um, frozen die 2556 um, core (355.20, 355.32) to (2200.80, 2199.96) um
    PASS  utilization    52.01% of the frozen core at the floorplan, target 52%

6 Views
=======

``make views`` wrote the views of R8 and ``flow/view_digest.py`` listed
them in ``build/flow/reports/view_digests.txt``: size, the first 16 hex
digits of the SHA-256 of the file, and of a digest without write time. The
latter zeroes the two dates of every GDS BGNLIB and BGNSTR record and drops
the SPEF ``*DATE`` line.

========================  ============  ==================  ==================
File                      Bytes         SHA-256             Without write time
========================  ============  ==================  ==================
final.gds                 160,450,030   8f6d7ba3b5f9b02e    8f6d7ba3b5f9b02e
leyburn_chip.lef          14,180        ba068058f03edcd4    ba068058f03edcd4
leyburn_chip_slow.lib     33,744        dff0f7c8e38dcd82    dff0f7c8e38dcd82
leyburn_chip_typ.lib      33,599        cc91b2045a094393    cc91b2045a094393
leyburn_chip_fast.lib     33,600        c02d61849afa02b5    c02d61849afa02b5
final.v                   15,258,523    301f3500e6daa334    301f3500e6daa334
final.spef                73,562,843    fc87dc565e397022    6ad6901181c1ad3a
final_slow.spef           73,562,846    0597b23a3ccd085b    014e1bbe9dbde239
final_fast.spef           73,562,846    fc8b9b82bb853b59    1bf77a91a3bf5480
leyburn_chip_func.sdc     14,760        d924e50c734beca3    d924e50c734beca3
leyburn_chip_shift.sdc    13,300        e3dfd9dac6e1692c    e3dfd9dac6e1692c
========================  ============  ==================  ==================

The LEF, the three Liberty files, the netlist and both SDC files repeat
those of R7 byte for byte. Up to release 1.0, ``final.gds`` carried the time
it was written in the dates of its BGNLIB and BGNSTR records, and each SPEF
its ``*DATE`` line. From this release the GDS dates are zero and the SPEF
date is fixed, so a rebuild repeats both files byte for byte. The SPEF of R8
is as long as R7's because the fixed date has the same length as R7's.
``make compare-views OLD=...`` against the views of R7 reads::

    final.gds                same without write time
    leyburn_chip.lef         same bytes
    ...
    final.spef               same without write time
    final_slow.spef          same without write time
    final_fast.spef          same without write time
    ...
    0 of 11 views differ without write time

The comparison was seen to fail on a copy of R7's views with one changed
line in the LEF (``1 of 11 views differ without write time``, exit 1), and
to pass on a copy whose GDS dates and SPEF date alone were changed.

7 Pad.fR markers
================

Pad.fR is a recommended rule of the kit's DRC deck (section 6.9 of its
rules): metal that leaves a pad's dfpad opening should run on at its full
width for at least 7 um. The deck runs it only with its recommended rules,
and the sign-off command does not count it, so its DRC check passes with
these markers in the report. ``make pad-exit-report`` (``flow/pad_exit_report.py``)
counted them in the DRC report of SO9 (``drc/back.lyrdb``, on R8's GDS)::

    rule         markers  west east north south core  from die edge (um)
    Pad.fR_M1          0     0    0     0     0    0  -
    Pad.fR_M2        485   120  135   132    98    0  143.00
    Pad.fR_M3         65    18   15    14    18    0  143.00
    Pad.fR_M4         65    18   15    14    18    0  143.00
    Pad.fR_M5         65    18   15    14    18    0  143.00
    Pad.fR_TM1        65    18   15    14    18    0  143.00
    Pad.fR_TM2        98    27   24    23    24    0  143.00
    total            843

The count equals SO5's. There are markers at every one of the 65 bond pads
(18, 15, 14 and 18 pads on the west, east, north and south sides) and
nowhere else, all on the edge where the bond pad meets its I/O cell, 143 um
from the die edge. Metal3 to TopMetal1 have one 70 x 4 um marker at each
pad, TopMetal2 one such strip at most pads plus smaller ones, and Metal2
485 small ones of about 4 x 2.4 um. The script fails on a report without the
rule, as the kit deck's other report (``front.lyrdb``) shows.

The geometry, read from R7's GDS at the south pad at x = 350 to 420 um, is
this. The bond pad (bondpad_70x70) is placed against the I/O cell, with its
dfpad edge on the cell's edge, 140 um from the die edge. The I/O cell itself
(sg13g2_IOPadIn there) draws a pad stub 70 um wide and 3 um long on Metal3 to
TopMetal2, then a gap to its body metal, which starts 147 um from the die
edge (148.5 um on TopMetal2). The stub and the body join through Metal2.
Every exit is therefore 3 um long, within the kit's own cell, wherever the
bond pad abuts the cell as the flow platform places it
(``place_bondpad -offset {5.0 -70.0}``). The bond-pad connection could meet
the rule only by joining the stub to the body on each layer, either with
metal drawn over the cell's gap or by placing the bond pad about 8.5 um into
the cell, which also moves its passivation opening over the cell. Neither
was tried: release 1.0.1 keeps the layout of 1.0, and either change would
need new DRC and LVS runs. Why the kit's I/O cells leave that gap was not
looked into.

8 CI
====

``tests/run_ci.sh`` now runs two lanes side by side. The function lane runs
``signoff lock`` and the function checks at six jobs. The flow lane runs the
model tests and unit benches, then the flow through global placement at its
usual 8 threads (so that global placement repeats the full flow's result)
and the early sign-off. Every step, bench run and mutant is kept. Each step's
log and a table of step times are printed at the end. Step times, from the CI
log of each run:

==================  =====  ==========  ==========  ==========
Step                Lane   CI9 (s)     CI10 (s)    CI11 (s)
==================  =====  ==========  ==========  ==========
model               flow   4           4           3
unit-engine         flow   15          16          13
unit-input          flow   30          38          25
unit-control        flow   13          20          13
unit-resampler      flow   21          27          18
flow                flow   324         381         292
signoff-early       flow   47          45          36
signoff-lock        func   1           1           0
signoff-function    func   4,458       414         276
make ci, wall       both   4,913       531         401
==================  =====  ==========  ==========  ==========

In CI9 the steps ran one after another, and the bench, coverage and mutants
items of the function checks ended at 2,872, 2,878 and 4,458 s, nearly all
of it in the two model compiles of section 2. CI10 (commit 17a4ce9) ran
while another function-check run shared the machine, and CI11 (commit
161249b) on an otherwise idle machine. The whole ``.ci/run``, with its
package installs, took 6 min 44 s in CI11, against about 87 min in CI9, so the
20-minute aim is met. What bounds it now is the longer lane: the flow
through global placement (synthesis about 53 s, global placement about
170 s) with the early sign-off, beside the mutants item, which simulates
every drawn mutant on the twelve runs.

9 Pending rows
==============

Both ``tool:`` rows were tried again before the release. Run RT1,
``signoff run signoff/leyburn.toml --only electrical,routing -j 4`` with
sign-off 1.6d on the layout of R7 (636 s), failed the same items as SO8: the
slew of the 20 bond-pad pins of the output pads (5.418, 3.513 and 2.46 ns at
the slow, typical and fast corners, judged against 1.5 ns) and the 43 port
pins on TopMetal2 (``top_layer``). The reasons in ``signoff/pending`` now name
RT1 and the own checks of R8 that stand in for each row.

In SO9 the two rows cover exactly the failing items again: the six slew
items of the electrical check (20, 20 and 4 bond-pad pins at the slow,
typical and fast corners in each mode) and the ``top_layer`` item of the
routing check. Their stand-ins passed in R8's own checks:
``flow/slew_check.tcl`` with no pin over, worst 1.335 ns on the D net of
``product[0][20]``, and ``flow/top_layer_check.py`` with no wire or via of a
signal net above Metal5.

10 Not run or not checked
=========================

* Antenna rules at the inputs of the bond pads and output pads are not
  checked, for want of ANTENNAGATEAREA in their LEF (SO9 note, as in SO8).
* The Pad.fR markers are counted and explained (section 7), not removed.
* The scan shift simulation of the final netlist runs without cell delays
  and does not simulate capture. Shift and capture timing rests on the
  shift mode of SO9.
* The leave-and-return sweep compares the two channels of each pair with one
  another, not with the model, and runs only on the 44.1 kHz family. Its
  test stops DSD_CLK between the two GROUP writes, because a return inside a
  running word lets the two channels of a pair differ by design.
* Changing the DSD_CLK and BCLK periods partway through a run made
  Verilator stop with "Missed a time slot"; the cause was not traced.
* Survivors 6 and 14 remain, with the reasons in ``runs/m3_survivors.rst``.
* The lowest-member regroup case with an offset from another group is read
  from the RTL and not run.
* ``flow/slack_profile.tcl`` was not run on R8 (its inputs equal R7's), so
  the figures of endpoints near zero slack are R7's.
