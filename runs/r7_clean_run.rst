.. ===========================================================================
.. r7_clean_run.rst  The clean make signoff that the release rests on
.. ===========================================================================

==============================================
Run R7: ``make signoff`` from a clean checkout
==============================================

Run R7 is the flow of commit 92a5f11 in a fresh clone with ``build/``
pointed at an empty folder, at the thread counts of the Makefile (8 for the
stages, 12 for routing and the ECO rounds, ``-j 8`` for sign-off). It ran in
two calls of ``make`` in that clone:

1. ``make gds``, started at 19:14, wrote the filled GDS at 20:27.
2. The clone was then pulled to commit b7c6177, which changes only the bench
   (two ``?:`` in ``check_stream`` written as ``if``, see below) and the
   recorded figures in ``runs/signoff.csv``. ``make signoff``, started at
   20:44, found every stage's inputs unchanged by content and rebuilt none
   (``stage_times.txt`` gains no stage line), wrote the views and ran the
   own checks beside the whole ``signoff run signoff/leyburn.toml -j 8``,
   which is run SO8.

Between the two calls, ``signoff run signoff/leyburn.toml --only
routing,exceptions --record -j 4`` on R7's database (run RC7) renewed the two
figures that failed the record check of SO7; see Record below.

R7 repeats R6 exactly. Its routed and placed pictures are byte-identical to
R6's (``runs/r6_routed.png``, ``runs/r6_place_units.png``), and the worst
paths, endpoint counts, clock, Gray, slew and utilization figures below equal
R6's to the last digit.

Stage table
===========

Wall time and peak memory of each step, from
``build/flow/reports/stage_times.txt`` (made by ``flow/stage_table.py``).
Sign-off runs beside the views and own checks and is given separately.

====================  ==========  ==========  ============
Step                   Wall time     Minutes   Peak memory
====================  ==========  ==========  ============
synth                       53 s         0.9        0.7 GB
floorplan                   19 s         0.3        0.4 GB
scan                         1 s         0.0        0.2 GB
pdn                          2 s         0.0        0.2 GB
global_place               165 s         2.7        1.1 GB
place                      104 s         1.7        1.0 GB
place_report_func           12 s         0.2        0.5 GB
place_report_shift          10 s         0.2        0.5 GB
cts                        376 s         6.3        1.3 GB
cts_report_func             21 s         0.3        1.2 GB
cts_report_shift            15 s         0.3        1.0 GB
route                     1340 s        22.3        6.5 GB
extract_route               19 s         0.3        0.5 GB
eco_shift                  419 s         7.0        6.7 GB
extract_eco_shift           19 s         0.3        0.5 GB
eco_func                   800 s        13.3        7.0 GB
extract_eco_func            20 s         0.3        0.5 GB
eco                        367 s         6.1        6.5 GB
finish                      23 s         0.4        0.7 GB
final_report_func           43 s         0.7        1.7 GB
final_report_shift          32 s         0.5        1.5 GB
gds                        467 s         7.8        2.3 GB
views                      103 s         1.7        0.9 GB
own_checks                 733 s        12.2        1.7 GB
signoff                   8257 s       137.6        8.1 GB
====================  ==========  ==========  ============

The rebuild to GDS took 72 min (4,328 s), against 2 h 32 min (9,139 s) for
the same steps in R6 with the same thread counts and the same results. The
cause of the difference was not measured: the load that other work put on
the machine during R6 was not logged. Routing and the three ECO rounds remain
three fifths of the rebuild.

Worst paths
===========

``flow/slack_profile.tcl`` on the final database of R7, one corner per
session with the SPEF of that corner (``final_slow.spef``,
``final_fast.spef``), as sign-off extracts. Places are the lower-left
corners of the cells in die coordinates (um); the core spans (355, 355) to
(2,201, 2,200).

Setup, func, slow corner (26,731 endpoints timed):

=======  ==========================================  ==========================================  ==============  =============
Slack    Start                                       End                                         Start at        End at
=======  ==========================================  ==========================================  ==============  =============
+0.185   u_engine1.select_copy[16]                   u_engine1.g_bank[3].state_register[92]      (1802, 1761)    (1728, 2019)
+0.220   u_engine1.select_copy[16]                   u_engine1.g_bank[1].state_register[92]      (1802, 1761)    (1726, 2034)
+0.221   u_engine1.select_copy[16]                   u_engine1.g_bank[0].state_register[92]      (1802, 1761)    (1727, 2026)
+0.253   u_engine1.select_copy[16]                   u_engine1.g_bank[6].state_register[92]      (1802, 1761)    (1728, 2015)
+0.261   u_engine1.select_copy[16]                   u_engine1.g_bank[4].state_register[92]      (1802, 1761)    (1729, 2049)
=======  ==========================================  ==========================================  ==============  =============

All five run in CORE_CLK, from the bank-select copy of engine 1 in the
north-east of the core up 260 to 290 um into its state registers at the
north edge. Endpoints within 0.1, 0.2 and 0.5 ns of zero slack: 0, 1 and 11.

Setup, shift, slow corner (35,813 endpoints timed): the worst five are the
DSD outputs in SCAN_CLK, from ``u_output.dsd_word`` in the north-east to the
east and north pads: +9.617 ns (dsd_data[1]), +9.666 (dsd_data[2]), +9.904
(dsd_data[8]), +10.065 (dsd_data[7]), +10.122 (dsd_data[3]). No endpoint lies
within 0.5 ns.

Hold, func, fast corner (26,579 endpoints timed):

=======  ========  ==========================================  ==========================================  ==============  =============
Slack    Clock     Start                                       End                                         Start at        End at
=======  ========  ==========================================  ==========================================  ==============  =============
+0.093   BCLK3     u_tdm3.frame_samples[17]                    u_eb3 SRAM A_DIN[17]                        (882, 1981)     (435, 2063)
+0.096   BCLK3     u_tdm3.frame_samples[31]                    u_eb3 SRAM A_DIN[7]                         (668, 2000)     (435, 2063)
+0.096   BCLK2     u_tdm2.frame_samples[77]                    u_eb2 SRAM A_DIN[5]                         (509, 1761)     (435, 1796)
+0.099   CORE_CLK  u_engine1.g_bank[1].state_register[75]      u_engine1.g_bank[7].state_register[75] SCD  (1691, 2030)    (1689, 2034)
+0.100   BCLK2     u_tdm2.frame_samples[24]                    u_eb2 SRAM A_DIN[0]                         (417, 1750)     (435, 1796)
=======  ========  ==========================================  ==========================================  ==============  =============

Four are port samples into the data inputs of the elastic-buffer SRAMs in the
north-west, whose hold time at the fast corner is large; one is a scan path
between two engine banks. Endpoints within 0.1, 0.2 and 0.5 ns: 6, 6,514
and 16,128.

Hold, shift, fast corner (35,813 endpoints timed): the worst are the read
pointer of ``u_eb3`` into its first synchronizer stage in SCAN_CLK, west of
the core centre: +0.091 ns (read_gray[8] at (696, 1470) to
read_sync.stage1[8] at (714, 1470)), +0.092 (bit 4), +0.093 (bits 6 and 7),
and +0.093 ns for the BCLK3 sample into the SRAM above. Endpoints within 0.1,
0.2 and 0.5 ns: 11, 6,586 and 16,123.

Sign-off, run SO8
=================

``make signoff`` started the whole ``signoff run signoff/leyburn.toml -j 8``
on R7's final database and GDS at 20:44, beside the views (103 s) and the own
checks (733 s). It ended at 23:02 (8,257 s, peak 8.1 GB). Its closing lines
are below; notes are left out and each failing item's pending reason is cut
to ``[open: tool: ...]`` (the rows are in ``signoff/pending``).

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 2015 s
    PASS  crossings    9 of 9 items passed, 2923 s
    PASS  lvs          25 of 25 items passed, 3082 s
    PASS  bench        19 of 19 items passed, 5710 s
    PASS  power        8 of 8 items passed, 5874 s
    PASS  drc          3 of 3 items passed, 6618 s
    PASS  parasitics   3 of 3 items passed, 7074 s
    OPEN  electrical   13 of 19 items passed, 7074 s
            fail slew/func/slow_1p08V_125C: 20 pins over; worst IO_BOND_u_pad_scan_out1/pad 5.418 ns (at most 1.5) ... [open: tool: ...]
            fail slew/func/typ_1p20V_25C: 20 pins over; worst IO_BOND_u_pad_scan_out1/pad 3.513 ns (at most 1.5) ... [open: tool: ...]
            fail slew/func/fast_1p32V_m40C: 4 pins over; worst IO_BOND_u_pad_scan_out1/pad 2.46 ns (at most 1.5) ... [open: tool: ...]
            fail slew/shift/slow_1p08V_125C: 20 pins over; worst IO_BOND_u_pad_scan_out1/pad 5.418 ns (at most 1.5) ... [open: tool: ...]
            fail slew/shift/typ_1p20V_25C: 20 pins over; worst IO_BOND_u_pad_scan_out1/pad 3.513 ns (at most 1.5) ... [open: tool: ...]
            fail slew/shift/fast_1p32V_m40C: 4 pins over; worst IO_BOND_u_pad_scan_out1/pad 2.46 ns (at most 1.5) ... [open: tool: ...]
    PASS  slack        42 of 42 items passed, 7076 s
    PASS  corners      12 of 12 items passed, 7076 s
    PASS  placement    3 of 3 items passed, 7217 s
    PASS  coverage     3 of 3 items passed, 7238 s
    OPEN  routing      5 of 6 items passed, 7469 s
            fail top_layer: 43 nets above Metal5: core_clk on TopMetal2 at 385.000 105.000 um ... [open: tool: ...]
    PASS  macros       11 of 11 items passed, 7474 s
    PASS  grid         15 of 15 items passed, 7486 s
    PASS  constrained  19 of 19 items passed, 7568 s
    PASS  clocks       25 of 25 items passed, 7568 s
    PASS  sdc          27 of 27 items passed, 7568 s
    PASS  exceptions   3 of 3 items passed, 7568 s
    PASS  rtl          6 of 6 items passed, 7583 s
    PASS  ir           2 of 2 items passed, 7592 s
    PASS  mutants      2 of 2 items passed, 7788 s
    PASS  gatesim      22 of 22 items passed, 8250 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN leyburn (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults

The verdict is SIGNOFF OPEN: 28 checks pass, four have nothing to judge, and
electrical and routing fail only on the items of their ``tool:`` rows. No
internal pin is listed by the slew items: every pin over 1.5 ns is a bond
pad of an output pad (5.418 ns slow, 3.513 ns typical, 2.46 ns fast). The
capacitance, fanout and port-buffer items pass.

``make signoff`` printed, after the verdict::

    own checks: all passed
    views exit 0
    own_checks exit 0
    signoff exit 0

Figures of SO8 (``build/signoff/leyburn/report.json``):

=================================  ======================================
Figure                             SO8
=================================  ======================================
Setup, worst over modes, corners   +0.185 ns (func, slow)
Setup, func typ and fast           +2.972 ns, +3.217 ns
Setup, shift slow, typ, fast       +9.617, +14.667, +17.314 ns
Hold, func slow, typ, fast         +0.154, +0.205, +0.093 ns
Hold, shift slow, typ, fast        +0.047, +0.146, +0.091 ns
Power, func workload, typical      90.432 mW (clock 38.668, pads 8.838,
                                   macros 2.774, leakage 0.084 mW)
Static IR drop                     0.111% (1.34 mV) VSS, 0.111% VDD
Clock-pin slew, typical            105 ps
Cell area                          1,228,151 um2, utilization 57.79%
Wire length                        3,817,190 um, 494,205 vias
Timed and excepted endpoints       62,514 and 328
Coverage, lines and branches       99.15% (1,171 of 1,181), 98.01%
                                   (493 of 503)
Mutants, all and control           28 of 30, 19 of 20
Gate-level bench                   22 of 22 (eleven cases on the
                                   synthesized and final netlists, each
                                   from three random starts and all ones)
Load and underruns                 72.82%, 0
=================================  ======================================

The worst hold of sign-off, +0.047 ns, is the input port ``tdm1_data`` into
``u_tdm1.data_sample`` in shift at the slow corner: the port's minimum input
delay of 2.0 ns against SCAN_CLK, whose insertion delay at the slow corner
(2.35 ns mean) is largest. The
next are ``tdm2_data`` (+0.089 ns) and ``tdm2_fsync`` (+0.102 ns) the same
way. The own profile had read hold at the fast corner only, where the
internal paths above are the worst.

Before and after against SO5 (run R4) and SO7 (run R6):

===========================  ==============  ==============  ==============
Figure                       SO5             SO7             SO8
===========================  ==============  ==============  ==============
Verdict                      SIGNOFF OPEN    SIGNOFF FAIL    SIGNOFF OPEN
Checks passed                27              26              28
Failing, not on a tool: row  internal slew   coverage,       none
                                             record
Setup, worst                 +0.087 ns       +0.185 ns       +0.185 ns
Hold, worst                  +0.087 ns       +0.047 ns       +0.047 ns
Internal slew pins over      2               0               0
Power, func workload         90.693 mW       90.432 mW       90.432 mW
Static IR drop               0.135%          not read        0.111%
Cell area                    1,243,450 um2   1,228,200 um2   1,228,151 um2
Wire length                  4,111,340 um    3,817,200 um    3,817,190 um
Excepted endpoints           326             328             328
Coverage, lines, branches    99.2%, 98.0%    no figure       99.15%, 98.01%
Gate-level bench             18 of 18        22 of 22        22 of 22
Sign-off wall time           8,613 s         11,438 s        8,257 s
===========================  ==============  ==============  ==============

Coverage
========

The coverage check of SO7 failed before it measured: the C++ compiler
defined the first lambda of the bench's main initial coroutine twice. The
cause, read from the generated C++ of that model: Verilator's line coverage
counts both arms of every ``?:`` and writes each counted arm as a C++
lambda. Two ``?:`` in the bench task ``check_stream`` sit in a 64-step loop
that Verilator unrolls, and the task is inlined at every call site, so the
main coroutine held 48,476 lambdas (23,616 from one ``?:``). The cases deskew
and regroup added the call sites that pushed it over what the compiler
handles; the failure was not traced inside the compiler. Commit b7c6177
writes both as ``if`` with the same effect; the coroutine then holds 516
lambdas, the model compiles and links (a trial build, then SO8 and
``make ci``), and SO8 measures 99.15% of lines and 98.01% of branches. The
bench's behaviour is unchanged: every case passes as before.

Record
======

SO7 failed its record check on two figures. Both were renewed from R7's
database by run RC7 (``signoff run signoff/leyburn.toml --only
routing,exceptions --record -j 4``), committed in ``runs/signoff.csv`` with
b7c6177, and SO8's record check passes 19 of 19.

* Wire length, 4,111,340 um (SO5) to 3,817,190 um (-7.2%): global placement
  became timing driven in run P6, which weighs the nets of timing-critical
  paths; in P6 the 90th percentile of the product registers' D-net lengths
  fell from 255 to 120 um, while the longest rose from 394 to 485 um.
* Excepted endpoints, 326 (SO5) to 328: read with ``signoff run --early`` on
  R7's saved stages, the count is 316 on the placed and clock-tree databases
  and 328 on the routed one. The routing stage's antenna repair places
  diodes, and the input of each diode is a timed endpoint. In func six new
  endpoints appear between the clock-tree and routed databases, all diode
  inputs (``ANTENNA_51`` to ``ANTENNA_54`` on ``net20777``, a placement
  buffer's net, ``ANTENNA_71`` on ``rst_n_core`` and ``ANTENNA_73`` on
  ``spi_mosi_core``), and the excepted count rises by 12 over the two modes
  between the same databases; this was read from the counts, and how the
  command attributes each diode to an exception was not. R4's database is
  no longer on the machine, so which two endpoints R4 lacked was not read;
  the figure follows the diodes that the antenna repair places, and the
  routing of R7 differs from R4's since placement became timing driven. The
  timed endpoints moved by one (62,513 to 62,514).

Own checks
==========

``make own-checks`` ran on R7's final database beside SO8 and passed;
``make own-demo`` saw every own check fail on its damaged input.

==================================  ===========================================
Check                               Result (run R7)
==================================  ===========================================
CORE_CLK insertion, skew            2.433 to 2.741 ns, 0.308 ns (8,086 sinks)
BCLK0 to BCLK3 insertion, skew      1.639 ns worst (BCLK0), 0.235 ns worst (BCLK0)
DSD_CLK insertion, skew             1.529 ns, 0.042 ns (54 sinks)
SCAN_CLK insertion, skew            2.753 ns, 0.320 ns (9,128 sinks)
Gray buses, spread and delay        0.585 ns and 1.121 ns worst (output write
                                    pointer, slow); 0.247 and 0.465 ns (fast)
Slew, every pin but the bond pads   pass, no pin over its limit in either mode
                                    at any corner
Top layer                           no signal wire or via above Metal5
Utilization                         52.01% at scan insertion, 57.79% final
Scan shift, reset X check           three chains of 3,036, 3,036 and 3,035
                                    flops intact; 69 bits known
==================================  ===========================================

Gray buses
==========

``flow/gray_check.tcl`` (``make check-gray``) on R7's final database with the
SPEF of each corner (``final_slow.spef``, ``final_fast.spef``), as sign-off
extracts: each bit from its launch register's clock pin to the D pin of its
first synchronizer flop, limits 1.0 ns spread and 5 ns delay. Its report, as
written by the check:

.. code-block:: text

    Gray bus check: stage final, SPEF build/flow/final_slow.spef and _fast.spef, limits spread 1.0 ns, delay 5.0 ns
    bus                                  bits corner spread_ns  delay_ns    launch  verdict
    u_core.u_eb0.u_write_sync               9 slow      0.323     0.375     BCLK0  pass
    u_core.u_eb0.u_write_sync               9 fast      0.124     0.154     BCLK0  pass
    u_core.u_eb1.u_write_sync               9 slow      0.374     0.480     BCLK1  pass
    u_core.u_eb1.u_write_sync               9 fast      0.149     0.190     BCLK1  pass
    u_core.u_eb2.u_write_sync               9 slow      0.337     0.441     BCLK2  pass
    u_core.u_eb2.u_write_sync               9 fast      0.129     0.178     BCLK2  pass
    u_core.u_eb3.u_write_sync               9 slow      0.351     0.439     BCLK3  pass
    u_core.u_eb3.u_write_sync               9 fast      0.143     0.176     BCLK3  pass
    u_core.u_eb0.u_read_sync                9 slow      0.444     0.387  CORE_CLK  pass
    u_core.u_eb0.u_read_sync                9 fast      0.192     0.158  CORE_CLK  pass
    u_core.u_eb1.u_read_sync                9 slow      0.420     0.386  CORE_CLK  pass
    u_core.u_eb1.u_read_sync                9 fast      0.188     0.158  CORE_CLK  pass
    u_core.u_eb2.u_read_sync                9 slow      0.488     0.453  CORE_CLK  pass
    u_core.u_eb2.u_read_sync                9 fast      0.218     0.182  CORE_CLK  pass
    u_core.u_eb3.u_read_sync                9 slow      0.437     0.410  CORE_CLK  pass
    u_core.u_eb3.u_read_sync                9 fast      0.191     0.166  CORE_CLK  pass
    u_core.u_output.u_write_gray_sync       5 slow      0.585     1.121  CORE_CLK  pass
    u_core.u_output.u_write_gray_sync       5 fast      0.247     0.465  CORE_CLK  pass
    u_core.u_output.u_read_gray_sync        5 slow      0.359     0.483   DSD_CLK  pass
    u_core.u_output.u_read_gray_sync        5 fast      0.149     0.199   DSD_CLK  pass
    RESULT PASS

Deskew
======

Bench case deskew (``+test=deskew``) puts the four ports in group 0 with the
same input on every port: four tones, one for each slot, so output 4p + s
carries slot s of port p. Port 1 lags port 0 by 63 BCLK periods and port 2
leads it by 63; port 3 lags by 31.5. A frame is 128 BCLK periods, so 63 is
half a frame less one BCLK, the edge of the window of the specification's
deskew rule: at 64 periods the reference's frames before and after lie
equally near, and the pairing would follow the synchronizer timing; one BCLK
less leaves one nearer frame (Leyburn-DSD Design Review, finding R4). The
input is 176.4 kHz from the 44.1 kHz family, group 0 in ratio override, and
the output is 256x (11.2896 MHz DSD_CLK).

The bench compares each output with the output of the same slot on port 0,
4,557 DSD bits on each of the 16 outputs from DSD period 1,958, and output 0
with the model stream over 4,096 bits; it also checks that all 16 outputs
carry their model stream and that no port flags an error. It passed on the
RTL (bench check of SO8) and on the synthesized and final netlists from three
random starts and from all ones (gatesim check of SO8, eight runs), with no
mismatching bit.

Views
=====

``make views`` wrote the hand-off views of R7 into ``build/flow/views/`` at
20:44 to 20:46 (``build/flow/logs/views*.log``). Sizes and the first 16 hex
digits of each file's SHA-256:

==========================  ============  ==================
File                        Bytes         SHA-256 (first 16)
==========================  ============  ==================
final.gds                   160,450,030   4f6702b37bd91c89
leyburn_chip.lef            14,180        ba068058f03edcd4
leyburn_chip_slow.lib       33,744        dff0f7c8e38dcd82
leyburn_chip_typ.lib        33,599        cc91b2045a094393
leyburn_chip_fast.lib       33,600        c02d61849afa02b5
final.v                     15,258,523    301f3500e6daa334
final.spef                  73,562,843    54bd143c0a90e923
final_slow.spef             73,562,846    d8706daf1b2bda67
final_fast.spef             73,562,846    784be5c76a24d989
leyburn_chip_func.sdc       14,760        d924e50c734beca3
leyburn_chip_shift.sdc      13,300        e3dfd9dac6e1692c
==========================  ============  ==================

CI
==

``.ci/run`` with an empty ``HOME`` in a fresh clone of b7c6177 (21:13 to
22:37) installed its packages and ran ``make ci``: 9 steps passed, none
failed (``ci: 9 passed, 0 failed``). Its function checks gave the same
coverage (99.15%, 98.01%) and mutants (28 of 30, 19 of 20; survivors 6 and 14
over all modules, 105 in control) as SO8.
