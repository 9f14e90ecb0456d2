.. ===========================================================================
.. r2_closure.rst  Second pass from the clock trees to GDS
.. ===========================================================================

=================================================
Run R2: second pass from the clock trees to GDS
=================================================

Run R2 takes the frozen netlist again from the floorplan to a filled GDS with
the fixes that the items of run SO1 called for. The placement is unchanged
in method, and every stage from the clock trees on has changed. The stages
ran at the thread counts of the Makefile (4, and 8 for routing and ECO).

Changes
=======

The changes, each with the SO1 item that it answers, are listed below.

==========================  ===============================================================
SO1 item                    Change
==========================  ===============================================================
sdc (port budgets)          Plain clock-relative delays on every pad port, so that budgets
                            count from the clock's pin edge. The MISO and func ``scan_out``
                            budget is -3.0 ns, since the CORE_CLK tree and the Out4mA pad
                            into 5 pF take about 7.9 ns at the slow corner. Clocks are
                            propagated by the flow once the tree is built.
slack, electrical           The flow's estimates and extraction now scale capacitance by
                            1.12 at the slow corner and 0.88 at the fast one, as sign-off
                            does. The flow's nominal extraction of the SO1 database was
                            found equal to sign-off's typical SPEF, so the flow now reads
                            what sign-off reads at every corner.
clocks (lockup slew)        A lockup latch is placed beside the register that feeds it,
                            traced back through repair buffers. In SO1 it sat beside a
                            buffer 1.1 mm from its tree. A latch whose nearby leaves are
                            full shares a new buffer with a leaf register.
lvs, routing, parasitics    The trunk nets were intact after the route stage and cut by
(trunk opens)               the ECO's incremental route, which rerouted them around their
                            tapered pin stubs and dropped a Metal3 segment. Each ECO round
                            now destroys the non-default-rule nets' wires and routes them
                            afresh.
drc (density)               ``flow/metal_fill.py`` adds Metal2 to Metal5 fill between the
                            routed wires after the kit's fill.
antenna                     Each ECO round repairs antennas left after its routing.
==========================  ===============================================================

Fill
====

The kit's metal fill places 1 um squares on a fixed 3 um grid and blocks of
four on a 6 um grid, which fit only in open areas. In the logic the routed
wires leave channels between them, and the 800 um windows of SO1 read 12 to
25% on Metal2 to Metal5. The own fill keeps half the filler spacing as a
footprint around every filler, so that fillers of neighbouring free polygons
and tiles stay 0.42 um apart, and moves them onto the 5 nm grid. Metal2 takes
the free area itself, cut into pieces of at most 4.58 um. Metal3 and Metal4
take bars of 1 by 4.58 um along their routing direction, then squares.
Metal5 takes squares only, to stay clear of its 60% maximum.

The fill was tried on the SO1 database first. A sign-off DRC run on that
trial (``--only drc`` with a scratch configuration that names the trial GDS)
passed every density rule, with Metal2 at 39.6% globally, and found the first
version's fillers 0.24 to 0.36 um apart (MxFil.b, about 500 markers) and off
the 5 nm grid. The footprint and the grid step were added after it. A scratch
KLayout check of filler spacing (0.42 um between fillers and to drawn metal),
width (1 um) and grid on the fixed version found no marker, after failing on
an intermediate version with 1,451 spacing and 2,408 width markers. The
densities of the fixed version in seven 800 um windows of the logic, measured
on that trial, are given below.

=========  ===========  =============  ==========  ==========
Layer      SO1          First version  Fixed       R2
=========  ===========  =============  ==========  ==========
Metal2     12.3%        25.6%          38.6%       37.5%
Metal3     14.1%        29.7%          28.7%       28.8%
Metal4     13.0%        33.1%          32.3%       32.3%
Metal5     20.1%        42.3%          33.5%       33.7%
=========  ===========  =============  ==========  ==========

The SO1 column is the lowest window that the deck reported. The others are
the lowest of seven 800 um windows around the centre of the logic, measured
with a KLayout script on the trial GDS and on the GDS of run R2. The scratch
spacing, width and grid check also found no marker on the GDS of run R2. No
sign-off DRC run was made on that GDS in this pass.

Stages
======

Global routing had no overflow, and its repair took setup from -1.192 ns to
-0.069 ns with the scaled estimates. Detailed routing ended with no marker
and one antenna ratio of 206 against 200 on Metal2, which the new antenna
step of the ECO round then repaired with one diode. The shift round inserted
three hold buffers. The trunk nets, routed afresh in both rounds, were read
back from the DEF of the shift round and reach every pin.

The func round found 156 slew and capacitance misses and setup at -0.204 ns.
Its design repair resized 23 cells and inserted 24 buffers, and its timing
repair reached +0.051 ns by the resizer's estimate. Two of the new buffers
found no room between the locked cells, so the round legalized all cells
again (0.12 mm of total displacement). The first attempt of the round had
stopped on this, and an earlier one on the resizer's refusal to buffer ahead
of a held DSD delay cell.

The resizer's estimate did not hold. The ECO round reads extracted
parasitics and sets no estimation source, so every net that the repair
changed was timed on wire-load models (EST-0027). A fanout buffer of drive 1
took 224 fF once routed, and 1.1 ns on the resampler path. The round must
estimate the changed nets from their global routes.

Results
=======

The sign-off checks were run in groups on the final database and GDS of run
R2, with the committed configuration: timing (parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, corners), routing, LVS and
antenna. This is run SO2. The rest of the checks, DRC among them, were not
run on run R2. The SDC that SO2 read holds the MISO and func ``scan_out``
pins for 3 ns (``-min -3.0``), which was set after the ECO round had run
with ``-min 0.0``. The database meets it by 0.087 ns at the fast corner.

=================================  ===================  ===================
Item                               SO1                  SO2
=================================  ===================  ===================
Setup, func, slow                  -0.145 ns (134)      -0.376 ns (319)
Setup, func, typical and fast      +2.777, +3.224 ns    +2.603, +3.156 ns
Setup, shift, slow                 +11.436 ns           +9.325 ns
Hold, worst                        +0.064 ns            +0.058 ns
Port budgets (sdc)                 fail                 pass
Parasitics, every net complete     fail (2 nets)        pass
Clock-pin slew, typical            214 ps (4 pins)      160 ps (2 pins)
SRAM output capacitance, slow      131 fF (30 pins)     74.9 fF (6 pins)
Internal slew over 1.5 ns, slow    169 pins             10 pins
Antenna                            pass                 pass
Routing opens and rule markers     2 opens, 4 markers   none
LVS                                2 opens              clean
=================================  ===================  ===================

The flow's own report of the final database reads -0.624 ns on the same
path, with the same parasitics. The difference from sign-off's -0.376 ns
was not looked into.

The own checks on the final database all pass. The figures are given below.

==================================  ===========================================
Check                               Result
==================================  ===========================================
CORE_CLK insertion and skew         2.813 ns, 0.507 ns
BCLK0 to BCLK3, worst               1.690 ns, 0.352 ns (BCLK3)
DSD_CLK                             1.688 ns, 0.081 ns
SCAN_CLK                            2.813 ns, 0.507 ns
Gray buses, spread and delay        0.485 ns and 0.542 ns at worst (slow)
Signal wiring above Metal5          none
Utilization                         52.01% at the floorplan, 58.18% final
Scan shift, final netlist           3,036/3,036/3,035 flops intact
==================================  ===========================================
