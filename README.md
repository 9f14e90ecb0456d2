# Leyburn-DSD

Leyburn-DSD is a 16-channel asynchronous PCM-to-DSD converter in IHP SG13G2.
Four TDM input ports, each on its own bit clock, write dual-clock elastic
buffers that the 137 MHz core reads. Ratio trackers give each sync group its
resampling step, a polyphase resampler and a linear interpolator lift every
channel to the DSD rate, and two fifth-order one-bit modulator engines drive
sixteen DSD pins at 64x or 256x. SPI sets modes and groups and loads the filter
table. The chip has a pad ring, nine kit SRAMs, full scan with clock gating and
two modes, `func` and `shift`.

![Routed chip, run R6](runs/r6_routed.png)

![Placed core shaded by unit, run R6](runs/r6_place_units.png)

The design is **not signed off**. `make signoff` ran from a clean checkout
of commit 5ab319a (run R6): it rebuilt the chip to a filled GDS with a seal
ring in 2 h 32 min, wrote the views and passed every own check, and ran the
whole `signoff run signoff/leyburn.toml` beside them (run SO7). In SO7 the
timing checks pass in both modes at all three corners, and no internal pin is
over its slew limit; the slew items fail only on the bond-pad pins, on their
`tool:` row. The coverage check fails: its coverage model of the bench does
not assemble since the cases deskew and regroup were added (see Open items),
and the record check fails on the wire length, 7.2% shorter since placement
became timing driven, and on two more excepted endpoints (328), not yet
renewed with `--record`. The verdict of SO7 is SIGNOFF FAIL (26 checks
pass, gate-level bench 22 of 22, LVS 25 of 25, DRC pass). The figures below come from the runs named beside them, recorded in
`runs/` (`runs/r6_clean_run.rst` for R6 and SO7).

## Targets and results

Each target of the specification is listed with the measured figure. Runs
SO1 to SO5 are the sign-off command's own readings: SO5 of the layout of
run R4, SO4 and SO3 of run R3, SO2 of run R2 and SO1 of an earlier one. Run R4 is the
project's own scripts' reading of its layout, and E4 a trial ECO round on
it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, whole run, both modes | SIGNOFF PASS | SIGNOFF OPEN on the layout of R4: electrical and routing fail, on their pending rows; 27 checks pass and five have nothing to judge | SO5 |
| Setup, func and shift, all corners, sign-off extraction | >= 0 ns | +0.087 ns worst (func, slow) | SO5 |
| Setup and hold on the clean run, own profile with the sign-off Liberty and extraction | >= 0 ns | setup func slow +0.185 ns, shift slow +9.617 ns; hold func fast +0.093 ns, shift fast +0.091 ns; slack check of SO7 passes 42 of 42 items | R6, SO7 |
| Internal slew, every pin but the bond pads, both modes, all corners | <= 1.5 ns | no pin over; worst 1.335 ns (product[0][20] D net) | R6 |
| Coverage, clean run | >= 90% | no figure: the coverage model does not assemble (Open items) | SO7 |
| Turnaround of `make signoff` from a clean checkout | 6 h | 2 h 32 min to GDS, then sign-off 3 h 11 min (11,438 s) beside views and own checks: about 5 h 45 min | R6, SO7 |
| Sign-off verdict of the clean run | SIGNOFF PASS | SIGNOFF FAIL: coverage (model does not assemble) and record (wire length, excepted endpoints); electrical and routing only on their `tool:` rows | SO7 |
| Deskew, four ports in one group, skews up to half a frame less one BCLK | 16 outputs identical | pass on the RTL and on the synthesized and final netlists | SO7 |
| Hold, func and shift, all corners | >= 0 ns | +0.087 ns worst (shift, fast) | SO5 |
| Port budgets against the pin edge | as specified | pass | SO5 |
| Clock-pin slew, typical corner | <= 150 ps | 140 ps | SO5 |
| Slew and capacitance, Liberty and SDC | within limits | slew over 1.5 ns on 2 internal pins of one net (1.527 ns) and 20 bond-pad pins judged; none internal after trial round E4; capacitance passes, SRAM pins included | SO5, E4 |
| Antenna | pass | pass | SO5 |
| LVS | clean | clean, 25 of 25 items | SO5 |
| Routing opens and rules | clean | clean; the top_layer item fails on the bond-pad pins (a fault of the command, see below) | SO5 |
| Gate-level bench, synthesised and final netlists | all pass | 18 of 18 | SO5 |
| Equivalence, RTL match, crossings, structure | pass | pass | SO5 |
| Static IR drop, VDD and VSS | <= 2.5% | 0.135% (1.62 mV) | SO5 |
| Power, func workload at 137 MHz, typical corner | | 90.7 mW (clock 38.7 mW, pads 8.8 mW) | SO5 |
| Coverage, lines and branches | >= 90% | 99.2% and 98.0% | SO5 |
| Mutants | 85% of 30, 70% of 20 | 93.3% and 90.0% | SO5 |
| DRC (kit deck, density) | 0 | 0 (markers where a bond pad meets its I/O cell, inside the kit's cells, are not counted by the command) | SO5 |
| CORE_CLK insertion and skew, slow corner with derates | 3.5 ns, 0.6 ns | 2.741 ns, 0.308 ns | R6 |
| BCLK0-3 insertion and skew | 3.5 ns, 0.5 ns | 1.639 ns, 0.235 ns worst (BCLK0) | R6 |
| DSD_CLK insertion and skew | 3.5 ns, 0.5 ns | 1.529 ns, 0.042 ns | R6 |
| SCAN_CLK insertion and skew | 3.5 ns, 0.6 ns | 2.753 ns, 0.320 ns | R6 |
| Gray bus spread, ten buses, slow and fast | 1.0 ns | 0.585 ns worst (output write pointer, slow) | R6 |
| Gray bus delay, ten buses, slow and fast | 5.0 ns | 1.121 ns worst (output write pointer, slow) | R6 |
| Scan shift through three chains, final netlist | intact | 3,036/3,036/3,035 flops shift intact | R4 |
| No unknown control output after reset, final netlist | 0 | 0 of 69 bits | R4 |
| Utilization at floorplan | 52% | 52.01%, 57.79% final without fill | R6 |
| Die area, outline fixed at RTL freeze | <= 6,533,136 um2 | 6,533,136 um2 (2,556 um square) | SO5 |
| Core and die | square | core 1,845.6 x 1,844.64 um, die 2,556 x 2,556 um | R4 |
| Output underruns, 256x, 48 kHz family, 192 kHz in | 0 | 0 | M2 |
| Load | <= 75% | 72.82% | M2 |
| Logic cells | planned 31,000 | 57,038 at INTEGRATOR_WIDTH 24 | P4 |

## Hand-off views

`make views` writes the following into `build/flow/views/` from the routed
database. The views of run R6 were written by `make views` on its final
database (`build/flow/logs/views*.log`).

| View | File |
|---|---|
| Layout | `final.gds` (seal ring, the kit's metal fill, dense Metal2 to Metal5 fill, Activ and GatPoly fill) |
| Abstract | `leyburn_chip.lef` |
| Timing | `leyburn_chip_slow.lib`, `leyburn_chip_typ.lib`, `leyburn_chip_fast.lib`, one OpenROAD session each |
| Netlist | `final.v` |
| Parasitics | `final.spef` (nominal), `final_slow.spef` and `final_fast.spef` (capacitance scaled by 1.12 and 0.88, as sign-off extracts) |
| Constraints | `leyburn_chip_func.sdc`, `leyburn_chip_shift.sdc` |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, Verilator, KLayout, Python 3 with
pytest and docutils, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Tests

The test command is:

    make ci

It runs the model tests, the unit benches, `signoff lock`, `signoff run
signoff/leyburn.toml --only lock,design,bench,coverage,mutants` (coverage
from RTL freeze on), the flow through
global placement with its constraint and floorplan checks, and `signoff run
--early` on the placed database. `.ci/run` installs what it uses and calls it.

## Build

`make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make
route`, `make eco`, `make final` and `make gds` run the flow stages into
`build/flow/`. Each stage reruns only when the content of its inputs changes,
and each saves its database, so a change reruns the flow from the stage that
it touches and a stopped run resumes at the stage that it stopped in. The
three ECO rounds are stages of their own, each with the extraction that it
starts from. Stages run on 8 threads, and routing and the ECO rounds on 12;
the counts are fixed in the Makefile, so that a rerun repeats exactly. Every
step appends its wall time and peak memory to
`build/flow/reports/stage_times.txt`. `make views` writes the hand-off views
from the routed database: GDS, LEF, Liberty for the slow, typical and fast
corners (one OpenROAD session each), the netlist, SPEF for each corner and
the SDC of each mode.

`make own-checks` runs the project's own scripts on the routed, extracted
chip: insertion delay and skew of every clock (`flow/clock_check.tcl`), spread
and delay of the ten Gray buses (`flow/gray_check.tcl`), the slew of every pin
but the board-facing pad nodes in both modes at every corner
(`flow/slew_check.tcl`), no signal wire above Metal5
(`flow/top_layer_check.py`), die outline and utilization
(`flow/utilization_check.tcl`), scan shift through the three chains and the
four-state reset check in Icarus (`tests/scan/`). `make own-demo` shows each
of the first five failing on a damaged input. `make signoff` rebuilds the
chip from the committed files to GDS, then writes the views and runs the
whole `signoff run signoff/leyburn.toml` in both modes and the own checks
side by side; it fails if any of the three did. `make check-demo` shows every
floorplan and constraint check failing once on a damaged input.

## RTL freeze

The RTL is frozen at the commit that carries this section. From here on an
RTL change needs a reason from a report, a review or a failing test, given in
its commit. The frozen outline is the following.

| Item | Value |
|---|---|
| Die | 2,556 x 2,556 um |
| Core | 1,845.6 x 1,844.64 um, from (355.2, 355.32) to (2,200.8, 2,199.96) |
| Pad ring | sg13g2_io pads, 140 um from the die edge, corner cells and I/O fill |

The pads run as follows, west and east from south to north, north and south
from west to east.

| Side | Pads |
|---|---|
| West | vdd_w0 vss_w0 tdm0_bclk tdm0_fsync tdm0_data tdm1_bclk tdm1_fsync tdm1_data iovdd_w iovss_w tdm2_bclk tdm2_fsync tdm2_data tdm3_bclk tdm3_fsync tdm3_data vdd_w1 vss_w1 |
| East | vdd_e0 vss_e0 dsd_clk dsd_data0 to dsd_data3 iovdd_e iovss_e dsd_data4 to dsd_data7 vdd_e1 vss_e1 |
| North | vdd_n0 vss_n0 dsd_data8 to dsd_data11 iovdd_n iovss_n dsd_data12 to dsd_data15 vdd_n1 vss_n1 |
| South | core_clk rst_n vdd_s vss_s spi_sclk spi_cs_n spi_mosi spi_miso iovdd_s iovss_s test_mode scan_en scan_in0 to scan_in2 scan_out0 to scan_out2 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | chip testbench and its vector generator |
| `tests/` | generated test cases, unit benches, CI script |
| `model/` | bit-exact Python reference model and its tests |
| `constraints/` | SDC per mode |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

## Open items

Items that do not pass yet are listed in `signoff/pending`, one row each with
its figure and the run that gave it, or below.

The coverage check of run SO7 (and of `make ci` on commit 5ab319a) fails
before it measures: the Verilator coverage model of the bench compiles, but
the C++ compiler emits the first lambda of the bench's main initial
coroutine twice and the assembler stops (`symbol ... is already defined`).
The bench without coverage builds and passes. The fault appeared when the
cases deskew and regroup were added to the bench's initial block; the fix
lies in the bench (function calls out of expressions, or the cases split
into smaller initial blocks), followed by the function checks and a new
whole sign-off run. Until then CI fails on this check.

The internal slew miss of R4 is gone: global placement is timing driven
(run P6), and in R6 no internal pin is over its limit (worst 1.335 ns on a
product register's D net).

One row, and part of another, are faults of the sign-off command rather than
of the design. Its `top_layer` item counts each port pin, which is its bond
pad's square on TopMetal2, as a signal net above Metal5, and it does so
again with version 1.6d (runs SO1 to SO5). `flow/top_layer_check.py` stands
in for it: it reads the routed DEF and fails on any wire or via of a signal
net above Metal5 (`make check-top-layer`, shown failing on a damaged DEF by
`make own-demo`). Its `electrical` check, whose row also holds the design's
own miss, judges the slew at the bond-pad pins of the output pads but
refuses those pins under `[[timing.macro_pin]]`, where their pads' own pins
are listed (tried again on R3's layout with 1.6d): the flow platform's LEF
gives the bond pad the class COVER. The bond-pad pins are the same nodes as
the listed pad pins, so no own check stands in for that part.
