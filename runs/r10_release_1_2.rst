.. ===========================================================================
.. r10_release_1_2.rst  The clean make signoff of release 1.2
.. ===========================================================================

============================================
Run R10: release 1.2 from a clean checkout
============================================

Run R10 is ``make signoff`` at commit 41a73f1, in one call, in a fresh clone
whose ``build/`` was empty, at the thread counts of the Makefile (8 for the
stages, 12 for routing and the ECO rounds, ``-j 8`` for sign-off). It started
at 01:51 and ended at 03:58 with exit status 2: sign-off (SO16), the views
and the Pad.fR count passed, and the own checks failed on one check, the
strict antenna check, which could not run for a fault of its script
(section 7). The sign-off run inside it is SO16. The figures of release 1.2
come from this one call, except those of the analyses run afterwards on its
build: the tree report TM2, the power split PM3, the slack profile and the
strict antenna check AS1 with the fixed script. The record file that SO16
compares against was written by run SO15 from run D6's build of the same
flow before R10 started.

Release 1.2 designs the clock trees for power and changes nothing else: the
RTL is that of 5e5ca93, the chip bench is locked, and the flow up to
placement is that of release 1.1.


1 Stage table
=============

Wall time of each step, from ``build/flow/reports/stage_times.txt``. The
views, the own checks and sign-off run side by side after the GDS.

====================  ==========  ==============
Step                   Wall time  R9 (1.1)
====================  ==========  ==============
synth                       53 s  44 s
global_place               126 s  146 s
place                       84 s  90 s
cts                        382 s  500 s
route                    1,205 s  947 s
eco_hang                   374 s
eco_shift                  700 s  478 s
eco_func                   456 s  343 s
eco                        388 s  326 s
gds                        428 s  407 s
views                       97 s  97 s
own_checks               2,247 s  1,222 s
signoff                  3,192 s  about 56 min
====================  ==========  ==============

The GDS was written 73 min after the start (03:05). The new ECO hang round
took 374 s, and the shift and func rounds 222 and 113 s more than in R9;
the cause of the longer rounds was not traced.

The layout repeats run D6, the development build of the same flow (commit
0418fc4) from which the record was written: every stage database from the
placement to the final one and the GDS have the same SHA-256 in both runs.

============  ================================================================
File          SHA-256 (R10 and D6)
============  ================================================================
place.odb     ``0c5dc9312db771aee85077f3ac522892554e2b3b38805d35219709c92eef13a3``
              (also R9's, release 1.1)
final.odb     ``e46218e287fd586ca10d68ba73fee830ce83eee204bf201eeb95f96f0325495b``
final.gds     ``7254aad705923912a7a17cd1dfe03f0a55caf37362c5e98f889e35ab525a936a``
============  ================================================================

2 Clock tree
============

The tree stage (``flow/cts.tcl``, ``flow/tree_size.tcl``) logged the
following steps (``build/flow/logs/cts.log``): 57 clock gates in the
CORE_CLK tree, a trunk of 4 sg13g2_buf_16 over 1,680 um, 26 late sinks held
out of the trees (13 SRAM clock pins, 8 lockup latches and 5 clock mux
test inputs), 4 split buffers, 36 stray sinks and 26
far BCLK and DSD_CLK registers given a leaf buffer of their own, 21 clock
gates lifted off their leaves; the leaves under 375 branch nets sized to
1,697 buf_4, 7 buf_8 and 1 buf_16; 541 branch buffers sized from buf_4
(309 buf_4, 164 buf_8, 68 buf_16); 120 late branch nets given their leaves a
size up, 97 early branch nets delayed by 185 buffers, and 38 clock gates
delayed. The tree by part and by level, against release 1.1, is in the
specification, section 7.4 (tree reports TM1 and TM2).

The late sinks were hung on the built tree before any cell was sized, each
at the net whose estimated arrival at the slow corner comes nearest the mean
of its clock's registers (finding T2 of the design review):

============================================  =========  ===============================================  =========  ===========
Pin                                           Target ns  Net                                              Driver ns  Distance um
============================================  =========  ===============================================  =========  ===========
``u_core.u_eb0.u_sram.u_macro/B_CLK``         2.712      ``clknet_leaf_500_core_clk_tap_regs``            2.705      61
``u_core.u_eb1.u_sram.u_macro/B_CLK``         2.712      ``clknet_leaf_498_core_clk_tap_regs``            2.715      29
``u_core.u_eb2.u_sram.u_macro/B_CLK``         2.712      ``clknet_leaf_177_core_clk_tap_regs``            2.689      45
``u_core.u_eb3.u_sram.u_macro/B_CLK``         2.712      ``clknet_leaf_176_core_clk_tap_regs``            2.697      69
``u_core.u_resampler.u_coef0.u_macro/A_CLK``  2.712      ``clknet_leaf_420_core_clk_tap_regs``            2.749      40
``u_core.u_resampler.u_coef1.u_macro/A_CLK``  2.712      ``clknet_7_71__leaf_core_clk_tap_regs``          2.600      174
``u_core.u_resampler.u_coef2.u_macro/A_CLK``  2.712      ``clknet_leaf_250_core_clk_tap_regs``            2.740      33
``u_core.u_resampler.u_coef3.u_macro/A_CLK``  2.712      ``clknet_leaf_249_core_clk_tap_regs``            2.734      62
``u_core.u_resampler.u_hist.u_macro/A_CLK``   2.712      ``clknet_leaf_434_core_clk_tap_regs``            2.672      104
``scan_lockup_0_0/GATE_N``                    2.712      ``clknet_leaf_82_core_clk_tap_regs``             2.694      15
``scan_lockup_0_1/GATE_N``                    1.623      ``clknet_leaf_8_u_core.u_bclk0_mux.clk_out``     1.597      7
``u_core.u_eb0.u_sram.u_macro/A_CLK``         1.623      ``clknet_leaf_20_u_core.u_bclk0_mux.clk_out``    1.593      99
``scan_lockup_1_4/GATE_N``                    1.554      ``clknet_leaf_21_u_core.u_bclk1_mux.clk_out``    1.514      13
``u_core.u_eb1.u_sram.u_macro/A_CLK``         1.554      ``clknet_leaf_32_u_core.u_bclk1_mux.clk_out``    1.544      117
``scan_lockup_2_7/GATE_N``                    1.425      ``clknet_leaf_32_u_core.u_bclk2_mux.clk_out``    1.400      115
``u_core.u_eb2.u_sram.u_macro/A_CLK``         1.425      ``clknet_3_6__leaf_u_core.u_bclk2_mux.clk_out``  1.237      289
``scan_lockup_0_2/GATE_N``                    1.517      ``clknet_leaf_4_u_core.u_bclk3_mux.clk_out``     1.470      77
``u_core.u_eb3.u_sram.u_macro/A_CLK``         1.517      ``clknet_leaf_18_u_core.u_bclk3_mux.clk_out``    1.498      142
``scan_lockup_1_5/GATE_N``                    1.961      ``clk_far_1_net``                                2.019      6
``scan_lockup_1_3/GATE_N``                    2.712      ``clknet_leaf_296_core_clk_tap_regs``            2.709      11
``scan_lockup_2_6/GATE_N``                    2.712      ``clknet_7_123__leaf_core_clk_tap_regs``         2.554      217
============================================  =========  ===============================================  =========  ===========

The clock muxes' test inputs hang again after sizing and once more in the
ECO hang round on the routed extraction, where each moves to the tap-tree
net, driven by a buf_8 or buf_16 with room and within 600 um, whose
extracted SCAN_CLK arrival best meets the mean of the other registers. The
round also raised the leaves of one DSD_CLK branch net for clock-pin slew
(``build/flow/logs/eco_hang.log``):

===============================  ==================================  ========================  ==================================  ===
Test input                       Net after the tree stage            ECO: registers / mean ns  Net after the ECO round             um
===============================  ==================================  ========================  ==================================  ===
``u_core.u_bclk0_mux.u_mux/A1``  ``clknet_2_0_1_core_clk_tap_regs``  3.145 / 2.979             ``clknet_2_0_1_core_clk_tap_regs``  62
``u_core.u_bclk1_mux.u_mux/A1``  ``clknet_2_0_1_core_clk_tap_regs``  3.166 / 2.979             ``clknet_2_0_1_core_clk_tap_regs``  62
``u_core.u_bclk2_mux.u_mux/A1``  ``clknet_leaf_1_core_clk_tap``      2.818 / 2.979             ``clknet_2_1_1_core_clk_tap_regs``  211
``u_core.u_bclk3_mux.u_mux/A1``  ``clknet_2_1_1_core_clk_tap_regs``  3.089 / 2.979             ``clknet_leaf_0_core_clk_tap``      152
``u_core.u_dsd_mux.u_mux/A1``    ``clknet_leaf_6_core_clk_tap``      2.917 / 2.979             ``clknet_leaf_6_core_clk_tap``      215
===============================  ==================================  ========================  ==================================  ===

::

    [INFO FLW-0147] leaves under clknet_2_1_0_u_core.dsd_clk_root: 0.287 ns of clock-pin slew, 2 raised to sg13g2_buf_8
    [INFO FLW-0148] 1 branch nets' leaves raised for clock-pin slew
    [INFO FLW-0144] 2 clock mux test inputs hung again

The test inputs of ports 0 and 1 stay on the same net: no tap-tree net near
the west corridor arrives early enough, so their registers stay about
0.17 ns after the mean in shift.

3 Clocks
========

The own clock check on the final database with the sign-off extraction,
slow corner with the sign-off derates (``make check-clocks`` inside R10),
gives the figures below, SCAN_CLK in shift and the others in func.

==========  ======  ==========  =========  ==============  =========
Clock       Sinks   Insertion   Skew       R9 (1.1)        Verdict
==========  ======  ==========  =========  ==============  =========
CORE_CLK    8,086   3.234 ns    0.516 ns   2.941, 0.478    pass
SCAN_CLK    9,128   3.305 ns    0.592 ns   2.941, 0.478    pass
BCLK0       247     1.864 ns    0.266 ns   1.631, 0.159    pass
BCLK1       247     1.802 ns    0.213 ns   1.498, 0.173    pass
BCLK2       247     1.442 ns    0.218 ns   1.360, 0.186    pass
BCLK3       247     1.656 ns    0.193 ns   1.534, 0.172    pass
DSD_CLK     54      1.957 ns    0.268 ns   1.735, 0.230    pass
==========  ======  ==========  =========  ==============  =========

Sign-off's clock check passes 25 of 25 items (SO16): the register clock-pin
slew at the typical corner is 122.54 ps at worst (a DSD_CLK synchronizer,
``u_output.u_write_gray_sync.stage1[3]``), none of 9,115 pins over 150 ps,
and the port registers' skew is within its limits.

4 Timing
========

The worst paths of SO16, sign-off extraction, are given below.

=========================  ==================  ==================================================
Check                      Slack               Path
=========================  ==================  ==================================================
Setup, func, slow          +0.433 ns           ``u_spi.miso`` to ``spi_miso`` (port budget)
Setup, func, slow, regs    +0.678 ns           ``u_engine0.select_copy[15]`` to a bank integrator
Setup, func, typ / fast    +2.784 / +3.008 ns
Setup, shift, slow         +9.232 ns           ``u_output.dsd_word[9]`` to ``dsd_data[9]``
Hold, func, fast           +0.095 ns           ``u_tracker3.remainder[2]`` to an engine 0 state
                                               register's scan input
Hold, func, slow / typ     +0.232 / +0.148 ns  ``u_resampler.hist_write_data[46]`` to ``u_hist``
Hold, shift, slow          +0.005 ns           ``tdm1_data`` to ``u_tdm1.data_sample``
Hold, shift, typ / fast    +0.118 / +0.069 ns  ``u_eb2.write_gray[5]`` to its synchronizer
=========================  ==================  ==================================================

Against release 1.1 the setup of ``spi_miso`` falls by 0.241 ns, since the
CORE_CLK insertion rose by 0.293 ns and the output budget counts from the
clock edge at the pin. The shift hold at the slow corner on ``tdm1_data``
is the late SCAN_CLK edge of ports 0 and 1 (section 2). ``flow/slack_profile.tcl``
on R10's final database (``runs/r10_slack_profile.txt``) counts the
endpoints near zero: in func at the slow corner none within 0.2 ns of
setup and one within 0.5 ns; within 0.1 ns of hold, 3 endpoints in func
and 17 in shift at the fast corner, and 2 in shift at the slow corner.

``make report-gate-paths`` on the layout (run D6's final database, equal to
R10's) reads every clock gate enable: the worst setup is +0.864 ns at the
scheduler's slot 3 gate and the worst hold +0.471 ns at engine 1's bank 3
gate, against +0.713 and +0.398 ns in R9.
5 Power
=======

Power is sign-off's reading of the final layout on the locked workload at
the typical corner, from activity of a gate-level run without cell delays.
It is an estimate. The figures below are from SO16's power check (equal in
SO15).

================================  ==========  ==========  ========
Figure                            SO10        SO16        Change
================================  ==========  ==========  ========
``power_mw`` (goal 58.5)          68.764      53.778      -21.8%
``clock_power_mw`` (goal 20.0)    30.736      15.856      -48.4%
Sequential                        24.054      23.959
Combinational                     2.359       2.347
SRAMs                             2.776       2.775
Pads                              8.839       8.841
Leakage                           0.085       0.087
================================  ==========  ==========  ========

Both goals are met, the clock goal with 4.144 mW and the total with
4.722 mW to spare. Run PM3 (``make power-groups`` on R10's build) splits
the clock group: tree cells' own internal power 7.982 mW (20.340 in PM2),
wires 4.204 (4.309), flop clock pins 2.295 (2.295), tree cell inputs 1.304
(3.720), gate, SRAM and latch clock pins 0.066 (0.066); CORE_CLK above the
gates 12.663 mW (24.491), below 2.626 mW (5.033). By cell, the 676
sg13g2_buf_8 draw 9.459 mW, the 1,501 sg13g2_buf_4 5.022 mW, the 74
sg13g2_buf_16 1.069 mW and the 226 sg13g2_buf_1 0.154 mW. The IR drop is
0.949 mV (0.079%) on VDD and 0.618 mV (0.052%) on VSS, against 1.46 mV
(0.121%) in SO10.

6 Sign-off and record
=====================

SO16 is ``signoff run signoff/leyburn.toml -j 8`` inside R10 (3,192 s).
The record check compares the run's main figures with ``runs/signoff.csv``,
which run SO15 wrote from run D6's build of the same layout before R10
started (commit 41a73f1); it passes 19 of 19. The figures that moved
against release 1.1 (SO11) are these:

=======================  ============  ============  ==========================================
Figure                   SO11          SO15          Cause
=======================  ============  ============  ==========================================
``power_mw``             68.764        53.778        the clock tree of this release
``setup_slack_ns``       0.67437       0.432735      CORE_CLK insertion 0.29 ns longer
``hold_slack_ns``        0.0812        0.004629      ``tdm1_data`` against the late SCAN_CLK
                                                     edge of port 1 in shift
``cell_area_um2``        1.22962e+06   1.15941e+06   smaller tree cells, no dummy loads
``wire_length_um``       3.7823e+06    3.74653e+06   new tree and hold repair
=======================  ============  ============  ==========================================

7 Own checks
============

``make own-checks`` inside R10 (2,247 s) passed every check but one:

* Clocks: section 3.
* Gray buses: worst spread 0.981 ns (``u_eb3`` write pointer, slow) and
  worst delay 1.109 ns (output read pointer, slow), limits 1.0 and 5.0 ns;
  0.875 ns and 1.064 ns in R9.
* Slew: no internal pin over its limit in either mode at any corner, least
  slack 0.075 ns.
* Top layer: no signal wire above Metal5.
* Utilization: 51.10% at the floorplan, 55.77% final without fill.
* Scan shift through the final netlist: chains of 3,036, 3,041 and 3,030
  flops shift intact, no clear during shift.
* Reset check: 69 outputs and control bits known in and after reset.
* Bit-exactness: 884 of 884 registers, 19,500 of 19,500 points,
  ``BITEXACT PASS`` and ``PLANTS PASS``.
* Own demo: every check failed on its bad input.
* Strict antenna check: **failed to run**. ``flow/antenna_strict.sh`` gave
  KLayout the report path ``build/flow/antenna_strict/report.lyrdb``, which
  KLayout opened from the input's folder, and the deck stopped with
  "Unable to open file" when it saved the report after 18 minutes. The
  script wrote "the deck wrote no report" and failed, so ``make signoff``
  exited with status 2. Commit 2aa6d0f makes the paths absolute. Run AS1,
  the fixed script and ``flow/antenna_judge.py`` on R10's GDS:
  ``ANTENNA STRICT PASS``: 10 markers in 31 rules over the kit's ratio of 200, all at two points 1.7 um apart in the core near (1,661, 1,249) um with a ratio of 200.12 on Metal3 to TopMetal2, none at the pad ring, none over the check's limit of 220 (1,179 s, ``runs/as1_antenna_strict.txt``).

8 Sign-off checks
=================

The lines of SO16 (``build/flow/reports/signoff.log``) are quoted below.

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       25 of 25 items passed
    PASS  power        8 of 8 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed, 3186 s
    OPEN  electrical   13 of 19 items passed
    OPEN  routing      5 of 6 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN leyburn (not signed off): 27 passed; open: routing,
        electrical; not applicable: lock, frozen, rebuilt, levels, faults

Electrical and routing are open only on the items of their ``tool:`` rows in
``signoff/pending``: the slew at the 20 bond-pad pins of the output pads
(5.418, 3.513 and 2.46 ns at the slow, typical and fast corners, as in SO10)
and the 43 port pins on TopMetal2. Coverage reads 99.0% of lines and 97.47%
of branches, the mutants 26 of 30 (bar 26) and 19 of 20 (one proved
equivalent), the same survivors as in SO10. DRC counts no marker; the 843
Pad.fR markers inside the pad cells are not counted, as before.

9 Before and after
==================

The figures of the README's target table, release 1.1 against release 1.2,
are given below.

============================================  ==================  ==================
Figure                                        R9 / SO10           R10 / SO16
============================================  ==================  ==================
Verdict of the whole run                      FAIL, record only   SIGNOFF OPEN
Power, clock power (estimates)                68.764, 30.736 mW   53.778, 15.856 mW
Tree buffers, dummy loads, delay buffers      2,297, 391, 42      2,477, 0, 226
Setup, worst of modes and corners             +0.674 ns           +0.433 ns
Hold, worst of modes and corners              +0.081 ns           +0.005 ns
Clock-pin slew of registers, typical corner   118 ps              123 ps
CORE_CLK insertion and skew                   2.941, 0.478 ns     3.234, 0.516 ns
SCAN_CLK insertion and skew                   2.941, 0.478 ns     3.305, 0.592 ns
BCLK0-3 worst insertion and skew              1.631, 0.186 ns     1.864, 0.266 ns
DSD_CLK insertion and skew                    1.735, 0.230 ns     1.957, 0.268 ns
Gray spread and delay, worst                  0.875, 1.064 ns     0.981, 1.109 ns
Scan chains                                   3,036/3,041/3,030   3,036/3,041/3,030
Coverage, lines and branches                  99.0%, 97.47%       99.0%, 97.47%
Mutants, all and control                      26/30, 19/20        26/30, 19/20
Gate-level bench                              24/24               24/24
IR drop (estimate)                            0.121%              0.079%
Load, underruns                               72.82%, 0           72.82%, 0
Logic cells (sign-off)                        55,222              55,222
Cell area (sign-off), um2                     1,229,620           1,159,410
Utilization at the floorplan, final           51.10%, 57.83%      51.10%, 55.77%
Turnaround of make signoff                    1 h 55 min          2 h 7 min
============================================  ==================  ==================

The die, the core box, the macros, the pins and the placed database are
those of release 1.1.

10 What was not run
===================

* The flow's own timing report of the engine update and SRAM read paths
  (specification, section 9.6) was not read again.
* ``make report-gate-paths`` ran on D6's final database, which equals
  R10's, not inside R10.
* The views were not compared with those of release 1.1 (the layout
  differs).
* A buffer chain of their own for the clock muxes' test inputs of ports 0
  and 1, which would move those registers towards the SCAN_CLK mean, was
  not tried.

11 Run R11
==========

Run R11 is ``make signoff`` at commit 2aa6d0f, which fixes the strict antenna
check's script, in a fresh clone with ``build/`` empty, started at 03:58 to
repeat R10 in one call with every own check able to run. It ended at 06:22
(2 h 24 min, slower than R10 beside run AS1 and CI run CI15; GDS at
83 min) with exit status 0: views, own checks, sign-off and the Pad.fR
count all passed. Its final database and GDS have R10's SHA-256
(``e46218e2...25495b``, ``7254aad7...a936a``). The strict antenna check
read as in AS1 (10 markers, worst ratio 200.12, ``ANTENNA STRICT PASS``),
and the sign-off run inside it, SO17, reads SIGNOFF OPEN with 27 checks
passing, record 19 of 19 and goals 5 of 5, ``power_mw`` 53.778, setup
+0.433 ns and hold +0.005 ns, as SO16.
