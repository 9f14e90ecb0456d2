.. ===========================================================================
.. r9_release_1_1.rst  The clean make signoff of release 1.1
.. ===========================================================================

============================================
Run R9: release 1.1 from a clean checkout
============================================

Run R9 is ``make signoff`` at commit 5e5ca93, in one call, in a fresh clone
whose ``build/`` was empty, at the thread counts of the Makefile (8 for the
stages, 12 for routing and the ECO rounds, ``-j 8`` for sign-off). It started
at 13:41. The sign-off run inside it is SO10. Every figure of release 1.1
comes from this one call, except the record file, which run SO11 renewed from
R9's layout (section 5).

Two earlier starts of the release run were stopped and are not part of R9.
The start at 6172c27 was stopped in synthesis when run G1 showed that the
utilization check could not pass on the frozen core. The start at a8627f3 was
stopped in routing when its tree read 0.573 ns of CORE_CLK skew after
repair (placement parasitics, estimate), and trial X7 gave the delay buffers
of section 2.

Release 1.1 gates the clock of the register groups that load seldom, on the
die, core box, macro and pin placement of release 1.0.1, with the function
bit-exact with 1.0.1 (run B2) and the chip bench unchanged.

1 Stage table
=============

Wall time of each step, from ``build/flow/reports/stage_times.txt``. The
views, the own checks and sign-off run side by side after the GDS.

====================  ==========  ==============
Step                   Wall time  R8 (1.0.1)
====================  ==========  ==============
synth                       44 s  53 s
global_place               146 s  187 s
place                       90 s  123 s
cts                        500 s  413 s
route                      947 s  1,218 s
eco_shift                  478 s  349 s
eco_func                   343 s  668 s
eco                        326 s
gds                        407 s
views                       97 s  103 s
own_checks               1,222 s  776 s
====================  ==========  ==============

The own checks now include the bit-exactness proof and its nine plants
(391 s of them). The GDS was written 65 min after the start.

2 Clock tree
============

The clock gates stay in the CORE_CLK tree, which is built with
``-balance_levels``, and 26 gates whose registers arrived more than 0.1 ns
before the CORE_CLK mean got one or two delay buffers in front of their
clock pins (``FLW-0073``). Four split buffers took the three tracker-divider
tree roots and one more net back to a fanout of 8, and 26 BCLK and DSD_CLK
registers far from their leaf driver got a leaf buffer of their own. The
own clock check on the final database with the sign-off extraction, slow
corner with derates, gives the figures below.

==========  ======  ==========  =========  ======  =========
Clock       Sinks   Insertion   Skew       R8      Verdict
==========  ======  ==========  =========  ======  =========
CORE_CLK    8,086   2.941 ns    0.478 ns   0.308   pass
SCAN_CLK    9,128   2.941 ns    0.478 ns   0.320   pass
BCLK0-3     247     1.631 ns    0.186 ns   0.235   pass
DSD_CLK     54      1.735 ns    0.230 ns   0.042   pass
==========  ======  ==========  =========  ======  =========

Skew is higher than in release 1.0.1 and within the 0.6 ns and 0.5 ns
limits. Sign-off's clock check passes 25 of 25 items (SO10), the clock-pin
slew at the typical corner included.

3 Timing
========

The worst paths of SO10, sign-off extraction, are given below.

=========================  ==================  ==================================================
Check                      Slack               Path
=========================  ==================  ==================================================
Setup, func, slow          +0.674 ns           ``u_spi.miso`` to ``spi_miso`` (port budget)
Setup, func, typ / fast    +2.966 / +3.138 ns
Setup, shift, slow         +9.429 ns           ``u_output.dsd_word[9]`` to ``dsd_data[9]``
Hold, func, fast           +0.081 ns           ``u_eb3.write_count[3]`` to the ``u_eb3`` SRAM
Hold, shift, fast          +0.081 ns           the same path
Hold, func, slow / typ     +0.243 / +0.147 ns
=========================  ==================  ==================================================

``make report-gate-paths`` reads every clock gate enable on the final
database (func, setup at the slow corner, hold at the fast one). The worst
setup is +0.713 ns at the scheduler's stage-0 gate, on the datapath reset
(``u_datapath_sync.chain[1]``) through its buffer tree into the gate's
``!rst_n`` term. The worst hold is +0.398 ns at engine 1's bank 4 gate. The
plan's rule of at most two gates between a flop and an enable is not held
by the reset term or by the output buffer word decode, and both paths close
with the margins above.

::

    Endpoint: u_core.u_scheduler.g_stage_gate[0].u_gate.u_cell
              (rising clock gating-check end-point clocked by CORE_CLK)
       7.783 v _204482_/Y (sg13g2_o21ai_1)
       7.792 v u_core.u_scheduler.g_stage_gate[0].u_gate.u_cell/GATE (sg13g2_slgcp_1)
       8.506   data required time
       0.713   slack (MET)

4 Power
=======

Power is sign-off's reading of the final layout on the locked workload at
the typical corner, from activity of a gate-level run without cell delays.
It is an estimate. The figures below are from SO10's power check (equal in
SO11).

================================  ==========  ==========  ========
Figure                            SO9         SO10        Change
================================  ==========  ==========  ========
``power_mw`` (goal 81.3)          90.432      68.764      -24.0%
``clock_power_mw`` (goal 31.0)    38.668      30.736      -20.5%
Sequential                        37.479      24.054      -35.8%
Combinational                     2.674       2.359
SRAMs                             2.774       2.776
Pads                              8.838       8.839
Leakage                           0.084       0.085
================================  ==========  ==========  ========

Both goals are met. The clock goal is met with 0.26 mW to spare: the tree
built with ``-balance_levels`` and the delay buffers cost about 1.2 mW of
clock power against run G1 (29.523 mW), whose hand-hung gates failed the
skew limit. Run PM2 gives the power by group and the clock split of this
layout.

5 Sign-off and record
=====================

SO10 is ``signoff run signoff/leyburn.toml -j 8`` inside R9. Its verdict and
checks are given in section 7. The record check compares the run's main
figures with ``runs/signoff.csv``, which held figures from before this
release. Run SO11 (``signoff run ... --only design,bench,size,placement,
parasitics,corners,slack,power,constrained,exceptions,sdc,routing,record
--record -j 3``, 988 s, in a clone of 5e5ca93 on R9's build) wrote this
layout's figures into the file. The moved figures and their causes are these:

=======================  ============  ============  ==========================================
Figure                   Old           SO11          Cause
=======================  ============  ============  ==========================================
``power_mw``             90.693        68.764        the clock gates of this release
``setup_slack_ns``       0.086692      0.67437       new layout, worst path now ``spi_miso``
``hold_slack_ns``        0.087153      0.0812        new layout
``synth_cells``          119,153       113,833       hold multiplexers removed behind the gates
``cell_area_um2``        1.24345e+06   1.22962e+06   the same
``wire_length_um``       3.81719e+06   3.7823e+06    new layout
``excepted_endpoints``   328           324           fewer registers behind the crossings' paths
``timed_endpoints``      62,513        62,635        new netlist
=======================  ============  ============  ==========================================

6 Own checks
============

``make own-checks`` passed every check (exit 0).

* Clocks: section 2.
* Gray buses: worst spread 0.875 ns and delay 1.064 ns (output read pointer,
  slow), limits 1.0 and 5.0 ns. The output write pointer, 1.131 ns in G1,
  reads 0.515 ns.
* Slew: no internal pin over its limit in either mode at any corner.
* Top layer: no signal wire above Metal5.
* Utilization: 51.10% at the floorplan, 57.83% final without fill, on the
  frozen core of 1,845.6 x 1,844.64 um.
* Scan shift through the final netlist: chains of 3,036, 3,041 and 3,030
  flops shift intact, no clear during shift.
* Reset check: 69 outputs and control bits known in and after reset.
* Bit-exactness: ``BITEXACT PASS`` and ``PLANTS PASS``.
* Own demo: every check failed on its bad input.

7 Sign-off checks
=================

The lines of SO10 (``build/flow/reports/signoff.log``) are quoted below.

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       25 of 25 items passed
    PASS  power        8 of 8 items passed
    PASS  goals        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  electrical   13 of 19 items passed
    OPEN  routing      5 of 6 items passed
    FAIL  record       15 of 19 items passed
            fail power_mw: 68.764, recorded as 90.693 (within 1.81)
            fail setup_slack_ns: 0.67437, recorded as 0.086692 (within 0.146)
    SIGNOFF FAIL leyburn (not signed off): 27 passed; failed: record;
        open: routing, electrical

Of the checks with anything to judge, 27 pass. Electrical and routing fail
only on the items of their ``tool:`` rows in ``signoff/pending``: the slew at
the 20 bond-pad pins of the output pads (5.418, 3.513 and 2.46 ns at the
slow, typical and fast corners, as in SO9) and the 43 port pins on TopMetal2.
The record check fails on the moved figures of section 5, which run SO11
then wrote into ``runs/signoff.csv``. Coverage reads 99.0% of lines and
97.47% of branches, the mutants 26 of 30 (bar 26) and 19 of 20 (one proved
equivalent), the same survivors as run M4, and the IR drop 0.121%
(estimate). DRC, LVS (25 of 25), antenna and the gate-level bench on both
netlists (24 of 24) pass.

8 Before and after
==================

The figures of the README's target table, release 1.0.1 against release
1.1, are given below.

============================================  ==================  ==================
Figure                                        R8 / SO9            R9 / SO10
============================================  ==================  ==================
Verdict of the whole run                      SIGNOFF OPEN        FAIL, record only
Setup, worst of modes and corners             +0.185 ns           +0.674 ns
Hold, worst of modes and corners              +0.047 ns           +0.081 ns
Clock-pin slew, typical corner                105 ps              118 ps
CORE_CLK insertion and skew                   2.741, 0.308 ns     2.941, 0.478 ns
SCAN_CLK insertion and skew                   2.753, 0.320 ns     2.941, 0.478 ns
BCLK0-3 worst skew, DSD_CLK skew              0.235, 0.042 ns     0.186, 0.230 ns
Gray spread and delay, worst                  0.585, 1.121 ns     0.875, 1.064 ns
Scan chains                                   3,036/3,036/3,035   3,036/3,041/3,030
Coverage, lines and branches                  99.15%, 98.01%      99.0%, 97.47%
Mutants, all and control                      28/30, 20/20        26/30, 19/20
Gate-level bench                              24/24               24/24
Power, clock power (estimates)                90.432, 38.668 mW   68.764, 30.736 mW
IR drop (estimate)                            0.111%              0.121%
Load, underruns                               72.82%, 0           72.82%, 0
Logic cells (sign-off)                        56,926              55,222
Utilization at the floorplan, final           52.01%, 57.79%      51.10%, 57.83%
Turnaround of make signoff                    2 h 1 min           1 h 55 min
============================================  ==================  ==================

The die, the core box, the macros and the pins are those of release 1.0.1.
``flow/slack_profile.tcl`` was not rerun on this layout.

9 Sign-off with the renewed record
==================================

Run SO12 is the whole ``signoff run signoff/leyburn.toml -j 8`` of R9's
build from a clone of commit 33730fc, which holds the record of SO11 (72 min,
beside CI run CI13). Its verdict is **SIGNOFF OPEN**: 28 checks pass, record
19 of 19 and goals 5 of 5 among them, and only the electrical and routing
items of the two ``tool:`` rows are open. The design is not signed off,
because only SIGNOFF PASS signs it off.
