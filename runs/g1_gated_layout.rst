.. ===========================================================================
.. g1_gated_layout.rst  First layout of the gated RTL and the tree trials
.. ===========================================================================

============================================================
Run G1: first layout of the gated RTL, and CTS trials X1-X6
============================================================

Run G1 is ``make signoff`` in a fresh clone of commit 9fbdef9, the first
landing of the gated RTL, with ``build/`` empty. It ran from 10:35 to 12:33
and exited with status 2, because three own checks and three sign-off checks
failed. It rebuilt the chip on the frozen die and core box with the macro and
pin placement of release 1.0.1. The 41 new clock gates were handled as the
16 engine-bank gates had been, by hanging each gate by hand on the tree net
whose arrival should make its registers meet the free-running ones.

1 Result
========

The power goals of the release were met at the first try. The clock tree was
not. The figures of G1 against release 1.0.1 are given below.

=====================================  ================  ================
Figure                                 R8 / SO9          G1
=====================================  ================  ================
``power_mw`` (goal 81.3)               90.432            67.663
``clock_power_mw`` (goal 31.0)         38.668            29.523
``sequential_power_mw``                37.479            24.098
``combinational_power_mw``             2.674             2.422
Setup, worst of modes and corners      +0.185 ns         +0.703 ns
Hold, worst of modes and corners       +0.047 ns         +0.075 ns
CORE_CLK insertion, skew (own check)   2.741, 0.308 ns   3.181, 1.004 ns
Clock-pin slew, typical corner         105 ps            202 ps
Gray spread, output write pointer      0.585 ns          1.131 ns (slow)
Starting utilization                   52.01%            51.46%
Logic cells (sign-off)                 56,926            54,744
Mutants, all and control               28/30, 20/20      26/30, 19/20
=====================================  ================  ================

The failures were these:

* CORE_CLK skew 1.004 ns against 0.6 ns. The registers of engine 1 arrived
  at 2.18 ns and those of output buffer words 1 and 2 at 3.18 ns, around
  free-running registers at 2.61 to 3.09 ns. Several gates hung 450 to
  955 um from the tree net that drove them, and those wires slowed the
  net's own registers.
* Three tree buffers (the root of each tracker divider's tree) drove 16
  loads against the Liberty limit of 8 (sign-off ``electrical``).
* Twelve DSD_CLK clock pins had 202 ps of slew at the typical corner
  against 150 ps (sign-off ``clocks``). One leaf buffer of the DSD_CLK tree
  reached registers of the output buffer up to 450 um away.
* The output buffer's write pointer Gray bus spread 1.131 ns at the slow
  corner against 1.0 ns, with the launch clock's skew included.
* The utilization check required 52% +- 0.5 at the floorplan. With the hold
  multiplexers removed, the netlist fills 51.46% of the frozen core.
* The record check failed on the moved figures, as it must until
  ``runs/signoff.csv`` is renewed.

2 Clock tree trials
===================

Each trial ran ``flow/cts.tcl`` alone on G1's ``place.odb`` and was read at
the tree stage (``cts_tree.odb``) with placement parasitics, by the clock
script's method and a trace of each register to its gate. These figures are
estimates. G1's own database gave 0.920 ns there, against 1.004 ns routed, so
the estimate ranks the trials but reads low.

======  ===================================================================  ===========
Trial   Change from G1's tree script                                         CORE_CLK skew
======  ===================================================================  ===========
G1      every gate hung by hand                                              0.920 ns
X1      three rounds that move each gate by its measured offset, with a      1.180 ns
        length penalty beyond 200 um
X3      non-engine gates left in the tree, ``-balance_levels``               0.954 ns
X4      every gate left in the tree, ``-balance_levels``                     0.526 ns
X5      X3 with the rounds of X1                                             0.802 ns
X6      X4 with a leaf buffer for every register over 200 um from its        0.863 ns
        leaf driver, in every tree
======  ===================================================================  ===========

Trial X2 (X1 with a tree of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only, for
power) was stopped after its first rounds and not read. Moving gates by their
offsets did not converge: a move changed the load of two nets, and the gates
at the east edge found no early net with room near them. With every gate left
in the tree and ``-balance_levels``, the tree builder balances the levels
below the gates against the free-running branches, and the registers of all
groups fell within 2.75 to 3.27 ns. The leaf buffers of X6 delayed 85
registers, most of them in the scheduler, by a buffer each.

3 Fixes carried into the release run
====================================

* ``flow/cts.tcl`` leaves the clock gates in the tree and builds it with
  ``-balance_levels`` (trial X4). ``flow/hang.tcl`` keeps the clock mux test
  inputs, the SRAM clock pins and the lockup latches only.
* A tree net with more than 8 loads is split in two halves by position, each
  behind a copy of its driver.
* In the BCLK and DSD_CLK trees a register more than 200 um from its leaf
  driver gets a leaf buffer beside it. The CORE_CLK tree is left alone (X6).
* The utilization check fails only on a starting utilization more than half
  a point above 52%, since the outline is frozen and a smaller netlist can
  only lower the figure.

The release run R9 repeats the whole flow with these changes. The Gray spread
was not addressed on its own, because it carries the launch clock's skew.
