# Leyburn-DSD

Leyburn-DSD is a 16-channel asynchronous PCM-to-DSD converter in IHP SG13G2.
Four TDM input ports, each on its own bit clock, write dual-clock elastic
buffers that the 137 MHz core reads. Ratio trackers give each sync group its
resampling step, a polyphase resampler and a linear interpolator lift every
channel to the DSD rate, and two fifth-order one-bit modulator engines drive
sixteen DSD pins at 64x or 256x. SPI sets modes and groups and loads the filter
table. The chip has a pad ring, nine kit SRAMs, full scan with clock gating and
two modes, `func` and `shift`.

![Routed chip, run R3](runs/r3_routed.png)

The design is **not signed off**. The chip is routed to a filled GDS with a
seal ring (run R3). On its layout the sign-off command's timing checks pass
in both modes except the slew of 29 internal pins and of the bond-pad pins,
and its DRC, LVS, antenna and routing checks pass but for one tool fault
(run SO3). The whole
`signoff run signoff/leyburn.toml` as one command has not run on it; the
whole command last ran on the layout of run SO1. Every item that does not pass
stands in `signoff/pending` with its figure. The figures below come from the
runs named beside them, recorded in `runs/`.

## Targets and results

Each target of the specification is listed with the measured figure. Runs
SO1, SO2 and SO3 are the sign-off command's own readings: SO3 of the layout
of run R3, SO2 of run R2 and SO1 of the one before. Run R3 is the project's
own scripts' reading of its layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, whole run, both modes | SIGNOFF PASS | SIGNOFF FAIL on the layout of SO1; on R3 the timing checks alone were run | SO1, SO3 |
| Setup, func and shift, all corners, sign-off extraction | >= 0 ns | +0.087 ns worst (func, slow) | SO3 |
| Hold, func and shift, all corners | >= 0 ns | +0.087 ns worst | SO3 |
| Port budgets against the pin edge | as specified | pass | SO3 |
| Clock-pin slew, typical corner | <= 150 ps | pass | SO3 |
| Slew and capacitance, Liberty and SDC | within limits | slew over 1.5 ns on 29 internal pins (up to 1.79 ns), 20 bond-pad pins judged; capacitance passes, SRAM pins included | SO3 |
| Antenna | pass | pass | SO3 |
| LVS | clean | clean | SO3 |
| Routing opens and rules | clean | clean; the top_layer item fails on the bond-pad pins (a fault of the command, see below) | SO3 |
| Gate-level bench, synthesised and final netlists | all pass | 18 of 18 | SO1 |
| Equivalence, RTL match, crossings, structure | pass | pass | SO1 |
| Static IR drop, VDD and VSS | <= 2.5% | 0.126% (1.5 mV) | SO1 |
| Power, func workload at 137 MHz, typical corner | | 90.2 mW (clock 38.2 mW, pads 8.8 mW) | SO1 |
| Coverage, lines and branches | >= 90% | 99.2% and 98.0% | SO1 |
| Mutants | 85% of 30, 70% of 20 | 93.3% and 90.0% | SO1 |
| DRC (kit deck, density) | 0 | 0 (843 markers where a bond pad meets its I/O cell, inside the kit's cells, not counted by the command) | SO3 |
| CORE_CLK insertion and skew, slow corner with derates | 3.5 ns, 0.6 ns | 2.772 ns, 0.363 ns | R3 |
| BCLK0-3 insertion and skew | 3.5 ns, 0.5 ns | 1.646 ns (BCLK0), 0.249 ns (BCLK3) worst | R3 |
| DSD_CLK insertion and skew | 3.5 ns, 0.5 ns | 1.679 ns, 0.101 ns | R3 |
| SCAN_CLK insertion and skew | 3.5 ns, 0.6 ns | 2.785 ns, 0.377 ns | R3 |
| Gray bus spread, ten buses, slow and fast | 1.0 ns | 0.488 ns worst (slow) | R3 |
| Gray bus delay, ten buses, slow and fast | 5.0 ns | 0.589 ns worst (slow) | R3 |
| Scan shift through three chains, final netlist | intact | 3,036/3,036/3,035 flops shift intact | R3 |
| No unknown control output after reset, final netlist | 0 | 0 of 69 bits | R3 |
| Utilization at floorplan | 52% | 52.01%, 58.24% final without fill | R3 |
| Core and die | square | core 1,845.6 x 1,844.64 um, die 2,556 x 2,556 um | R3 |
| Output underruns, 256x, 48 kHz family, 192 kHz in | 0 | 0 | M2 |
| Load | <= 75% | 72.82% | M2 |
| Logic cells | planned 31,000 | 57,038 at INTEGRATOR_WIDTH 24 | P4 |

## Hand-off views

`make views` writes the following into `build/flow/views/` from the routed
database. The views of run R3 were written by the same commands, run one by
one on its database.

| View | File |
|---|---|
| Layout | `final.gds` (seal ring, the kit's metal fill, dense Metal2 to Metal5 fill, Activ and GatPoly fill) |
| Abstract | `leyburn_chip.lef` |
| Timing | `leyburn_chip_slow.lib`, `leyburn_chip_fast.lib`, one OpenROAD session each |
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
it touches. `make views` writes the hand-off views from the routed database:
GDS, LEF, Liberty for the slow and fast corners (one OpenROAD session each),
the netlist, SPEF and the SDC of each mode.

`make own-checks` runs the project's own scripts on the routed, extracted
chip: insertion delay and skew of every clock (`flow/clock_check.tcl`), spread
and delay of the ten Gray buses (`flow/gray_check.tcl`), no signal wire
above Metal5 (`flow/top_layer_check.py`), die outline and utilization
(`flow/utilization_check.tcl`), scan shift through the three chains and the
four-state reset check in Icarus (`tests/scan/`). `make own-demo` shows each
of the first four failing on a damaged input. `make
signoff` rebuilds the chip from the committed files, runs the whole `signoff
run signoff/leyburn.toml` in both modes and then the own checks. `make
check-demo` shows every floorplan and constraint check failing once on a
damaged input.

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
its figure and the run that gave it. In short, the timing checks of run SO3
fail only on slew: 29 internal pins on about ten nets, left over 1.5 ns by the
rerouting of the first func ECO round, and the bond-pad pins below. The ECO's
second func round passed the database through, since it counted every slew
miss, the output pads' board loads included, as one that it could not mend. It
now counts only the internal ones. That change has run as a trial round on the
database of run R3 and not yet as a stage: the trial (run E3) kept setup and
hold at +0.087 ns and left 15 internal pins on three nets, two of them drive-1
buffers of the scan_en fanout tree, which the resizer skipped since scan_en is
under case analysis. The func round now repairs once more with scan_en and
test_mode released, which mended those nets in a scratch session; it has not
run as a stage (see `runs/r3_closure.rst`).

One row, and part of another, are faults of the sign-off command rather than
of the design. Its `top_layer` item counts each port pin, which is its bond pad's square on
TopMetal2, as a signal net above Metal5, and it does so again with version
1.6d (runs SO1 to SO3). `flow/top_layer_check.py` stands in for it: it reads the routed DEF and
fails on any wire or via of a signal net above Metal5 (`make check-top-layer`,
shown failing on a damaged DEF by `make own-demo`). Its `electrical` check,
whose row also holds the design's own misses, judges the slew at the bond-pad pins of the output pads but refuses those
pins under `[[timing.macro_pin]]`, where their pads' own pins are listed. The
bond-pad pins are the same nodes as the listed pad pins, so no own check
stands in for that part.

Run R3 was built by the stages of commit cb84645. The ECO script has
changed since, so `make` reruns the ECO rounds from the routed database.
