.. ===========================================================================
.. r4_closure.rst  ECO rounds again, and the whole sign-off command
.. ===========================================================================

=========================================================
Run R4: the ECO rounds again, and the whole sign-off run
=========================================================

Run R4 reruns the ECO rounds of the flow from the routed database of run R3,
with the changes made to ``flow/eco.tcl`` after R3: the func rounds count only
the slew and capacitance misses that a repair can mend, and repair a second
time with ``scan_en`` and ``test_mode`` released. Placement, the clock tree
and the route stage were not run again, since their inputs were unchanged.
``make gds`` ran the stages at the thread counts of the Makefile (4, and 8
for the ECO rounds), built by commit 88caa06.

The whole ``signoff run`` was run twice as one command, in both modes:

* Run SO4 on the final database and GDS of run R3, copied aside, through a
  scratch configuration that differs from ``signoff/leyburn.toml`` only in
  those two paths (``-j 6``).
* Run SO5 on the final database and GDS of run R4 with the committed
  configuration (``-j 8 --record``).

ECO rounds
==========

========================  =============================================================
Round                     Result (flow's own reading, both corners loaded)
========================  =============================================================
shift, on route           hold -0.247 ns; five hold buffers, as in R3
func, on eco_shift        setup -0.165 ns, 95 internal slew and capacitance misses. The
                          first design repair resized 27 cells and inserted 17 buffers;
                          the second, with scan_en and test_mode released, resized 3 and
                          inserted 2; 16 SRAM pins buffered at 90%; timing repair
                          resized 2 cells (setup -0.455 to +0.052 ns by its estimate)
func, on eco_func         setup +0.009 ns, hold +0.057 ns, 16 internal misses. The first
                          repair resized 8 cells; the second found 2 slew violations
                          and changed nothing
final database            setup +0.004 ns, hold +0.057 ns; shift setup +9.733 ns
========================  =============================================================

Each round rerouted incrementally in about 19 minutes with no marker and no
antenna violation. A scratch OpenROAD session on R4's final database with
its extraction (both corners) listed one internal net over the slew limit:
the net from XNOR ``_215183_`` (``sg13g2_xnor2_1``, the only size in the
library) to ``u_core.u_resampler.product[0][9]/D``, 1.530 ns at the slow
corner. The two cells stand 305 um apart, and the routed wire carries
0.12 pF. Its setup slack is +2.4 ns.

Own checks
==========

``make views`` and ``make own-checks`` ran on R4's final database. Every own
check passed. The figures equal R3's but for BCLK0's insertion delay
(1.643 ns against 1.646 ns): the ECO rounds rerouted the trunk nets and
resized no clock buffer.

==================================  ===========================================
Check                               Result
==================================  ===========================================
CORE_CLK insertion and skew         2.772 ns, 0.363 ns
BCLK0 to BCLK3, worst               1.643 ns (BCLK0), 0.249 ns (BCLK3)
DSD_CLK                             1.679 ns, 0.101 ns
SCAN_CLK                            2.785 ns, 0.377 ns
Gray buses, spread and delay        0.488 ns and 0.589 ns at worst (slow)
Signal wiring above Metal5          none
Utilization                         52.01% at the floorplan, 58.24% final
Scan shift, final netlist           3,036/3,036/3,035 flops intact (619 s)
Reset x-check, final netlist        0 of 69 bits unknown
Own checks on damaged inputs        each failed (``make own-demo``)
==================================  ===========================================

Sign-off run SO4 (layout of R3)
===============================

SO4 ran every check of the command on R3's layout in 9,543 s. Its verdict is
SIGNOFF FAIL: 27 checks passed, and routing, electrical and record failed.

* routing: the top_layer item, as in SO1 to SO3 (43 ports whose pin is the
  bond pad's square on TopMetal2). Pending, as a fault of the command.
* electrical: 49 pins over 1.5 ns at the slow corner in each mode, 29 of
  them internal (up to 1.79 ns, as SO3 found) and 20 the bond-pad pins
  of the output pads (up to 5.418 ns); at the typical corner only the 20
  bond-pad pins, at the fast corner 4. Pending.
* record: the scratch configuration's name has no row in
  ``runs/signoff.csv``. This is a property of the scratch run, not of the
  design.

Every other check passed: lock, design, size, structure, placement,
crossings, equiv, antenna, lvs (25 of 25 items), parasitics, slack (42
items), corners, power, bench (17), coverage, constrained, clocks, exceptions,
sdc, grid, ir, macros, gatesim (18 of 18), rtl, mutants, drc (0 markers) and
goals. Its figures:

==========================================  ============
Figure                                      SO4
==========================================  ============
Setup, func slow / typ / fast               +0.087 / +2.904 / +3.139 ns
Setup, shift slow / typ / fast              +9.765 / +14.763 / +17.386 ns
Hold, func slow / typ / fast                +0.259 / +0.178 / +0.088 ns
Hold, shift slow / typ / fast               +0.105 / +0.157 / +0.087 ns
Clock-pin slew, typical                     140 ps
Static IR drop                              1.62 mV (0.135%)
Power, func workload, typical               90.7 mW
Coverage, lines and branches                99.2%, 98.0%
Mutants, all and control                    93.3%, 90.0%
DRC markers (counted)                       0
Cell area, utilization                      1,243,405 um2, 58.24%
==========================================  ============

The bond-pad part of the electrical row was tried again on R3's layout with
the bond pads listed under ``[[timing.macro_pin]]`` (``--only electrical``,
195 s): the command again refused them as no macro or pad pin. The LEF
of the flow platform gives ``bondpad_70x70`` the class COVER.

Sign-off run SO5 (layout of R4)
===============================

SO5 ran every check of the command on R4's layout with the committed
configuration in 8,613 s, and wrote its figures to ``runs/signoff.csv``
(``--record``). Its verdict is SIGNOFF OPEN: 27 checks passed, and
electrical and routing failed, each only on items of its pending row.

* electrical: at the slow corner 22 pins over 1.5 ns in each mode: the 20
  bond-pad pins of the output pads (up to 5.418 ns) and two pins of one
  internal net, the XNOR ``_215183_`` into ``product[0][9]/D`` (1.527 ns).
  At the typical corner only the 20 bond-pad pins, at the fast corner 4.
  No capacitance or fanout item fails, and no SRAM pin is over its limit.
* routing: the top_layer item, as in SO1 to SO4.

==========================================  ============
Figure                                      SO5
==========================================  ============
Setup, func slow / typ / fast               +0.087 / +2.903 / +3.139 ns
Setup, shift slow / typ / fast              +9.765 / +14.763 / +17.386 ns
Hold, func slow / typ / fast                +0.259 / +0.178 / +0.087 ns
Hold, shift slow / typ / fast               +0.104 / +0.157 / +0.087 ns
Clock-pin slew, typical                     140 ps
Static IR drop                              1.62 mV (0.135%)
Power, func workload, typical               90.7 mW
LVS                                         25 of 25 items pass
Gate-level bench                            18 of 18 pass
Coverage, lines and branches                99.2%, 98.0%
Mutants, all and control                    93.3%, 90.0%
DRC markers (counted)                       0
Cell area, utilization                      1,243,452 um2, 58.24%
==========================================  ============

The setup slack is positive everywhere, so the total negative slack is zero
in each mode and corner.

Trial round E4
==============

The step that ``flow/eco.tcl`` gained after R4 (a drive-4 buffer beside
the driver of each net still over the slew limit once both design repairs
have run) was tried as one more func round of the committed script on R4's
final database and its extraction (``MODE=func SOURCE_STAGE=final
TARGET_STAGE=eco_trial4``, 4 threads). The round counted 2 internal
misses; both design repairs found the two slew violations and changed
nothing, and the new step put ``sg13g2_buf_4`` beside ``_215183_``. The
incremental route left one antenna violation, which the round's antenna
step repaired with one diode and a second routing pass (about 60 minutes
for the round at 4 threads).

The timing checks of the sign-off command (parasitics, slack, clocks,
electrical) ran on the trial database through a scratch configuration that
names it (run E4). Setup stayed at +0.087 ns and hold at +0.087 ns, clocks
passed, and the electrical check listed only the 20 bond-pad pins of the
output pads: no internal pin is over a limit. E4 is not a stage of the
flow, and its database is not the one that R4's GDS was written from;
``make`` now reruns the ECO rounds from the routed database with the step.
