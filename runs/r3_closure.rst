.. ===========================================================================
.. r3_closure.rst  Third pass from placement to GDS
.. ===========================================================================

=============================================
Run R3: third pass from placement to GDS
=============================================

Run R3 takes the frozen netlist from placement to a filled GDS again. It
carries a fix for each design item that run SO2 failed. The floorplan,
scan and power grid stages were not run again, since their inputs were
unchanged. The stages ran at the thread counts of the Makefile: 4, and 8
for routing and the ECO rounds.

Changes
=======

The changes, each with the SO2 item that it answers, are listed below.

==========================  ===============================================================
SO2 item                    Change
==========================  ===============================================================
electrical (DSD delay net)  The placement stage puts a drive-2 buffer beside the first
                            cell of each held DSD delay chain (``flow/place.tcl``). The net
                            from the output register, which also feeds the next scan flop,
                            is then free for the resizer. In R2 that net was held with the
                            chain, and ran 1.78 ns of slew from ``dsd_word[0]`` to a chain
                            placed across the core.
clocks (clock-pin slew)     The tree builder leaves some registers on branch nets among the
                            leaf buffers. ``u_eb0.read_sample[9]`` hung 266 um from its
                            branch driver, whose five leaf buffers loaded it to 160 ps of
                            slew at the typical corner. The clock tree stage now gives each
                            such register a leaf buffer of its own beside it
                            (``flow/cts.tcl``, stray sinks). R3 found 41 of them.
electrical (SRAM pins)      The SRAM views limit outputs to 64 fF and inputs to 0.595 ns of
                            slew. Their pins face channels whose logic sits up to 250 um
                            away, and the repair stopped short of the limits on estimates
                            that routing then exceeded. ``flow/macro_pins.tcl`` puts a
                            buffer beside each SRAM pin that reaches 70% of its limit at
                            global route, and 90% in the ECO's extraction. R3 buffered 65
                            pins at global route.
slack (ECO estimates)       The ECO round loads placement estimates before the extraction,
                            so that the nets that the resizer changes are no longer timed
                            on wire-load models. Fill is removed and cells are locked before
                            either is loaded: removing cells afterwards stopped the hold
                            repair with EST-0104 in the first attempt of R3.
slack (one func round)      A last func round (``ROUND=timing``) repairs setup and hold on
                            the extraction of the round before. With nothing to repair it
                            copies its source database.
==========================  ===============================================================

The buffers that these changes add lie close to their targets in the routed
database: the SRAM pin buffers 11 to 40 um from their pins (median 16 um),
the DSD chain buffers 6 to 12 um from the chain, and the stray leaf buffers
10 to 21 um from their registers. These distances were read from the route
stage's database with a scratch OpenROAD script.

Stages
======

Placement ended at -0.153 ns of setup with placement estimates, and the
clock tree stage at -0.191 ns after its repair. Global routing had no
overflow. Its repair took setup from -1.461 ns to -0.049 ns on the global
routes, and hold to +0.057 ns. Detailed routing ended with no marker and one
antenna net, which the ECO rounds' antenna step repaired.

The first attempt of the ECO stopped at the start of the shift round with
EST-0104 (inconsistent parasitics state): the round removed the fill after
it had loaded the placement estimates and the extraction. Scratch sessions
on the routed database reproduced the error with that order and passed the
hold repair with the fill removed first, and ``flow/eco.tcl`` was changed so.

The shift round found hold at -0.247 ns and inserted five hold buffers. The
first func round found setup at -0.165 ns and 175 slew and capacitance
misses, counted with the output pads' outside pins and bond pads. Its design
repair resized 27 cells and inserted 17 buffers, it put buffers beside 16
SRAM pins at 90% of their limits (the worst output at 86 fF), and its timing
repair resized two cells, which took setup from -0.455 ns to +0.052 ns by the
resizer's estimate. No new cell overlapped, and the round did not legalize
all cells again as R2's had. On the extraction of its result the flow read
setup +0.052 ns and hold +0.057 ns, so the second func round passed the
database through.

Results
=======

The sign-off checks of the timing group (parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, corners) were run on the final
database of run R3 with the committed configuration. This is run SO3.

=================================  ===================  ===================
Item                               SO2                  SO3
=================================  ===================  ===================
Setup, worst of modes and corners  -0.376 ns (319)      +0.087 ns
Hold, worst                        +0.058 ns            +0.087 ns
Port budgets (sdc)                 pass                 pass
Parasitics, every net complete     pass                 pass
Clock-pin slew, typical            160 ps (2 pins)      pass
SRAM pin capacitance and slew      6 outputs, 2 inputs  pass
Internal slew over 1.5 ns, slow    10 pins              29 pins (1.79 ns)
Bond-pad pins judged (slew)        20                   20
=================================  ===================  ===================

The slack and clocks groups fail only on their pending rows, which no item
fails under any more; both rows were removed. The 29 internal slew misses
lie on about ten nets, among them the Q net of ``coef_read[0][13]`` (1.79
ns), chains of fanout buffers at 1.51 to 1.56 ns and two antenna diodes on
such a net. The first func round's rerouting left them, and the second round
did not repair them: it counted 109 slew and capacitance misses including the
pads' board loads, and was written to skip that count. ``flow/eco.tcl`` now
counts only the misses that a repair can mend (29 on R3's final database, as
sign-off found), so that the second round repairs them.

The flow's own report of the final database reads setup +0.052 ns and hold
+0.057 ns, against sign-off's +0.087 ns for both.

Trial round E3
--------------

The changed miss count was tried by hand as one more func round of
``flow/eco.tcl`` on R3's ECO database (``MODE=func SOURCE_STAGE=eco_func
TARGET_STAGE=eco_trial``, 8 threads), with the timing group of the sign-off
command run on its result through a scratch configuration that names that
database (run E3). The round counted 29 internal misses, its design repair
found 13 slew violations with its 5% margin and resized ten cells, and it
buffered one more SRAM pin. Setup and hold stayed at +0.087 ns, clock-pin
slew at 140 ps, and the internal slew misses fell from 29 to 15 pins on
three nets: two drive-1 fanout buffers that each drive five or six fanout
buffers or diodes (up to 1.565 ns), and one XNOR into ``product[0][9]`` (1.527
ns). Neither fanout buffer was resized. Both belong to the fanout tree of
``scan_en``, which the func constraints hold at 0, and the resizer leaves
nets under case analysis alone. A scratch session on E3's database, with
its own extraction, traced the net back to ``u_pad_scan_en`` and ran the
design repair again with ``scan_en`` and ``test_mode`` released: it resized
three cells and inserted one buffer, and ``fanout9087`` became a drive-2
buffer. The ECO's func round now runs that second pass, as the placement
stage does; it has not run as a stage. E3 is not a stage of the flow, and
its database is not the one that the GDS of R3 was written from.

The own checks on the final database all pass. The figures are given below.

==================================  ===========================================
Check                               Result
==================================  ===========================================
CORE_CLK insertion and skew         2.772 ns, 0.363 ns (R2: 2.813, 0.507)
BCLK0 to BCLK3, worst               1.646 ns (BCLK0), 0.249 ns (BCLK3)
DSD_CLK                             1.679 ns, 0.101 ns
SCAN_CLK                            2.785 ns, 0.377 ns
Gray buses, spread and delay        0.488 ns and 0.589 ns at worst (slow)
Signal wiring above Metal5          none
Utilization                         52.01% at the floorplan, 58.24% final
Scan shift, final netlist           3,036/3,036/3,035 flops intact
Reset x-check, final netlist        0 of 69 bits unknown
==================================  ===========================================

The CORE_CLK skew fell from 0.507 ns to 0.363 ns. The 41 registers that
hung on branch nets came a leaf buffer early in R2; they now sit behind
buffers of their own like the rest.

The antenna and LVS checks of the sign-off command were run on the final
database and GDS of R3 in one run with the routing and DRC checks (``--only
routing,antenna,lvs,drc``). Antenna passed, LVS passed all 25 items
(2,403 s), and routing passed five of six items (2,897 s): its top_layer item
again counts the 43 ports whose pins are bond-pad squares on TopMetal2, the
fault of the command that its pending row names. The DRC check passed
(7,597 s): no marker on the chip, with the density rules met by the dense
fill, and 843 markers inside the kit's cells where a bond pad meets its I/O
cell, which the command does not count. Its pending row was removed. The
whole sign-off command has not run on this layout as one run.
The hand-off views were written from R3's database by the commands of ``make
views``, run one by one.
