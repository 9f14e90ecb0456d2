# Leyburn-DSD

Leyburn-DSD is a 16-channel asynchronous PCM-to-DSD converter in IHP SG13G2.
Four TDM input ports, each on its own bit clock, write dual-clock elastic
buffers that the 137 MHz core reads. Ratio trackers give each sync group its
resampling step, a polyphase resampler and a linear interpolator lift every
channel to the DSD rate, and two fifth-order one-bit modulator engines drive
sixteen DSD pins at 64x or 256x. SPI sets modes and groups and loads the filter
table. The chip has a pad ring, nine kit SRAMs, full scan with clock gating and
two modes, `func` and `shift`.

![Routed chip, runs R6 and R7](runs/r6_routed.png)

![Placed core shaded by unit, runs R6 and R7](runs/r6_place_units.png)

The design is **not signed off**: only SIGNOFF PASS signs it off. `make
signoff` from a clean checkout (run R7: the flow of commit 92a5f11, then
sign-off at commit b7c6177, which changes only the bench and the recorded
figures) rebuilt the chip to a filled GDS with a seal ring in 72 min, wrote
the views, passed every own check, and ran the whole `signoff run
signoff/leyburn.toml` beside them in 2 h 18 min (run SO8). The verdict of SO8
is **SIGNOFF OPEN**: 28 checks pass, and the electrical and routing checks
fail only on the items of their two `tool:` rows in `signoff/pending`, each
a fault of the command with an own check standing in (see Release 1.0). CI
(`.ci/run`, empty `HOME`) passes on b7c6177. The figures below come from
the runs named beside them, recorded in `runs/` (`runs/r7_clean_run.rst` for
R7 and SO8). R7 repeats R6 exactly, so the pictures of R6 are R7's
(byte-identical files).

## Targets and results

Each target of the specification is listed with the measured figure. SO8 is
the sign-off command's reading of the layout of run R7; R7 is the project's
own scripts' reading of that layout (`make own-checks`,
`flow/slack_profile.tcl`); `make ci` is the CI run on commit b7c6177. The
layout figures come from commit b7c6177 (flow inputs as in 92a5f11). M2 is
the load measurement of the bench, P4 the logic-cell count after synthesis.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, whole run, both modes, clean checkout | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; electrical and routing fail only on their `tool:` rows | SO8 |
| Setup, func and shift, all corners, sign-off extraction | >= 0 ns | +0.185 ns worst (func, slow); shift +9.617 ns (slow) | SO8 |
| Hold, func and shift, all corners | >= 0 ns | +0.047 ns worst (shift, slow: `tdm1_data` into its sample flop); func +0.093 ns (fast) | SO8 |
| Func endpoints within 0.1 / 0.2 / 0.5 ns of zero setup slack, slow corner | | 0 / 1 / 11 of 26,731 | R7 |
| Port budgets against the pin edge | as specified | pass | SO8 |
| Clock-pin slew, typical corner | <= 150 ps | 105 ps | SO8 |
| Internal slew, every pin but the bond pads, both modes, all corners | <= 1.5 ns | no pin over; worst 1.335 ns (product[0][20] D net) | R7 |
| Slew at the bond pads of the output pads (board load) | `tool:` row | 5.418 / 3.513 / 2.46 ns slow / typ / fast, judged by the command against 1.5 ns | SO8 |
| Capacitance, fanout, port buffers | within limits | pass, SRAM pins included | SO8 |
| Antenna | pass | pass | SO8 |
| LVS | clean | clean, 25 of 25 items | SO8 |
| Routing opens and rules | clean | clean; the top_layer item fails on the bond-pad pins (`tool:` row) | SO8 |
| No signal wire above Metal5 | 0 | 0 (`flow/top_layer_check.py`) | R7 |
| DRC (kit deck, density) | 0 | 0 (markers where a bond pad meets its I/O cell, inside the kit's cells, are not counted by the command) | SO8 |
| Gate-level bench, synthesised and final netlists | all pass | 22 of 22 (eleven cases, each from three random starts and all ones) | SO8 |
| Equivalence, RTL match, crossings, structure | pass | pass | SO8 |
| Coverage, lines and branches | >= 90% | 99.15% and 98.01% | SO8, `make ci` |
| Mutants | 85% of 30, 70% of 20 | 93.3% (28 of 30) and 95.0% (19 of 20) | SO8, `make ci` |
| Static IR drop, VDD and VSS | <= 2.5% | 0.111% (1.34 mV), estimate | SO8 |
| Power, func workload at 137 MHz, typical corner | | 90.4 mW (clock 38.7 mW, pads 8.8 mW), estimate | SO8 |
| Record of the main figures | within 2% | pass, 19 of 19 | SO8 |
| Deskew, four ports in one group, skews up to half a frame less one BCLK | 16 outputs identical | pass on the RTL and on the synthesized and final netlists, 4,557 DSD bits on each output | SO8 |
| CORE_CLK insertion and skew, slow corner with derates | 3.5 ns, 0.6 ns | 2.741 ns, 0.308 ns | R7 |
| BCLK0-3 insertion and skew | 3.5 ns, 0.5 ns | 1.639 ns, 0.235 ns worst (BCLK0) | R7 |
| DSD_CLK insertion and skew | 3.5 ns, 0.5 ns | 1.529 ns, 0.042 ns | R7 |
| SCAN_CLK insertion and skew | 3.5 ns, 0.6 ns | 2.753 ns, 0.320 ns | R7 |
| Gray bus spread, ten buses, slow and fast | 1.0 ns | 0.585 ns worst (output write pointer, slow) | R7 |
| Gray bus delay, ten buses, slow and fast | 5.0 ns | 1.121 ns worst (output write pointer, slow) | R7 |
| Scan shift through three chains, final netlist | intact | 3,036/3,036/3,035 flops shift intact | R7 |
| No unknown control output after reset, final netlist | 0 | 0 of 69 bits | R7 |
| Utilization at floorplan | 52% | 52.01%, 57.79% final without fill | R7 |
| Die area, outline fixed at RTL freeze | <= 6,533,136 um2 | 6,533,136 um2 (2,556 um square) | SO8 |
| Core and die | square | core 1,845.6 x 1,844.64 um, die 2,556 x 2,556 um | SO8 |
| Turnaround of `make signoff` from a clean checkout | 6 h | 72 min to GDS, then sign-off 2 h 18 min beside views and own checks: 3 h 30 min of runs | R7, SO8 |
| Output underruns, 256x, 48 kHz family, 192 kHz in | 0 | 0 | M2, SO8 |
| Load | <= 75% | 72.82% | M2, SO8 |
| Logic cells | planned 31,000 | 57,038 at INTEGRATOR_WIDTH 24 (56,926 read by sign-off) | P4, SO8 |

## Hand-off views

`make views` writes the following into `build/flow/views/` from the routed
database. They are build outputs and are not committed. The views below were
written by `make views` on the final database of run R7 (within `make
signoff`, logs `build/flow/logs/views*.log`); their sizes and SHA-256
prefixes are listed in `runs/r7_clean_run.rst`.

| View | File | Made by | Corner or mode | Run |
|---|---|---|---|---|
| Layout | `final.gds` | `flow/gds.sh`: seal ring, the kit's metal fill, dense Metal2 to Metal5 fill, Activ and GatPoly fill | | R7 |
| Abstract | `leyburn_chip.lef` | `write_abstract_lef -bloat_occupied_layers` | | R7 |
| Timing | `leyburn_chip_slow.lib`, `leyburn_chip_typ.lib`, `leyburn_chip_fast.lib` | `write_timing_model` in func, one OpenROAD session each, with that corner's Liberty and SPEF | slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C | R7 |
| Netlist | `final.v` | final stage, no supply pins | | R7 |
| Parasitics | `final.spef`, `final_slow.spef`, `final_fast.spef` | final stage extraction; capacitance scaled by 1.12 and 0.88, as sign-off extracts | nominal, slow, fast | R7 |
| Constraints | `leyburn_chip_func.sdc`, `leyburn_chip_shift.sdc` | `write_sdc` after the mode's constraints and parasitics | func, shift | R7 |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, Verilator, KLayout, Python 3 with
pytest and docutils, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Tests

The test command is:

    make ci

It runs two lanes side by side. The function lane runs `signoff lock` and
`signoff run signoff/leyburn.toml --only lock,design,bench,coverage,mutants`
at six jobs. The flow lane runs the model tests and the unit benches, then the
flow through global placement at eight threads with its constraint and
floorplan checks, and `signoff run --early` on the placed database. The
script prints each step's log and a table of step times at the end, and fails
if any step failed. `.ci/run` installs what it uses and calls it.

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

## Release 1.0

Release 1.0 gives the figures of commit b7c6177: the layout of run R7 (its
flow inputs equal those of 92a5f11) and the sign-off run SO8 on it. The
commits after b7c6177 up to the tag `v1.0` change only the documents and run
records.

- **Verdict of the clean run:** SIGNOFF OPEN (SO8), 28 checks pass, none
  fails but on a `tool:` row. The design is not signed off, because only
  SIGNOFF PASS signs it off.
- **Targets:** the table under Targets and results.
- **Pending rows** (`signoff/pending`), each a fault of the sign-off command
  with the smallest own check standing in:

| Row | What the command does | Own check in its place | Result |
|---|---|---|---|
| `leyburn:electrical:slew/*` | judges the 20 bond-pad pins of the output pads (up to 5.418 ns into the board load) against the design-wide 1.5 ns, and refuses them under `[[timing.macro_pin]]`, because the flow platform's LEF gives the bond pad the class COVER; each is the same node as its pad cell's listed pin | `flow/slew_check.tcl` (`make check-slew`): the slew of every other pin, both modes, every corner, final database, sign-off extraction | pass, worst 1.335 ns (R7); fails on a damaged limit (`make own-demo`) |
| `leyburn:routing:top_layer` | counts each of the 43 port pins, which is its bond pad's square on TopMetal2, as a signal net above Metal5 | `flow/top_layer_check.py` (`make check-top-layer`): no wire or via of a signal net above Metal5 in the routed DEF | pass (R7); fails on a damaged DEF (`make own-demo`) |

- **Gray bus spread** (`make check-gray`, run R7, sign-off extraction,
  limits 1.0 ns spread and 5 ns delay; each bit from its launch register's
  clock pin to the D pin of its first synchronizer flop):

| Bus | Bits | Slow spread | Slow delay | Fast spread | Fast delay |
|---|---|---|---|---|---|
| `u_eb0` write pointer | 9 | 0.323 ns | 0.375 ns | 0.124 ns | 0.154 ns |
| `u_eb1` write pointer | 9 | 0.374 ns | 0.480 ns | 0.149 ns | 0.190 ns |
| `u_eb2` write pointer | 9 | 0.337 ns | 0.441 ns | 0.129 ns | 0.178 ns |
| `u_eb3` write pointer | 9 | 0.351 ns | 0.439 ns | 0.143 ns | 0.176 ns |
| `u_eb0` read pointer | 9 | 0.444 ns | 0.387 ns | 0.192 ns | 0.158 ns |
| `u_eb1` read pointer | 9 | 0.420 ns | 0.386 ns | 0.188 ns | 0.158 ns |
| `u_eb2` read pointer | 9 | 0.488 ns | 0.453 ns | 0.218 ns | 0.182 ns |
| `u_eb3` read pointer | 9 | 0.437 ns | 0.410 ns | 0.191 ns | 0.166 ns |
| output buffer write pointer | 5 | 0.585 ns | 1.121 ns | 0.247 ns | 0.465 ns |
| output buffer read pointer | 5 | 0.359 ns | 0.483 ns | 0.149 ns | 0.199 ns |

- **Deskew** (bench case deskew, run SO8): the four ports in one group with
  the same input on every port; port 1 lags port 0 by 63 BCLK periods, port
  2 leads by 63 and port 3 lags by 31.5, where 63 is half a frame (64) less
  one BCLK, the edge of the deskew window; 176.4 kHz input, 256x output.
  Every output equals the output of the same slot on port 0 over 4,557 DSD
  bits, and output 0 its model stream over 4,096 bits, on the RTL and on the
  synthesized and final netlists (three random starts and all ones each).
- **Rebuild:** `make signoff` in a clean checkout, with `build/` empty,
  rebuilds the chip at the Makefile's thread counts, writes the views, and
  runs the own checks and the whole sign-off side by side. In R7 this took
  72 min to GDS and 2 h 18 min of sign-off (3 h 30 min). R6, the same flow
  with the same results, took 2 h 32 min and 3 h 11 min; the cause of the
  difference was not traced. A stopped `make signoff` resumes at the stage
  that it stopped in.

## Open items

Items that do not pass are listed in `signoff/pending`, one row each with
its figure and the runs that gave it, and under Release 1.0 above. Apart
from those rows:

- Three mutants survive (run SO8 and `make ci`): the lost reset of one
  engine bank, masked by the held-channel zeroing; a coefficient-bank write
  that changes only a read register that no output uses before its next
  read; and the interpolator's boundary term, which needs two GROUP writes
  within one output segment, closer than SPI allows. Each is listed with its
  reason in the Leyburn-DSD Design Review, section 2.
- The scan shift simulation of the final netlist runs without cell delays
  and does not simulate capture; shift and capture timing rests on the
  shift mode of SO8.
- The logic-cell count (57,038) is above the planned 31,000.
- Antenna rules at the inputs of the bond pads and output pads are not
  checked, for want of ANTENNAGATEAREA in their LEF (SO8 note).
- The DRC markers where a bond pad meets its I/O cell (Pad.fR, Metal2 to
  TopMetal2) lie inside the kit's cells and are not counted by the sign-off
  command; the kit's deck reports them on the GDS.
