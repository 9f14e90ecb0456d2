# Leyburn-DSD

Leyburn-DSD is a 16-channel asynchronous PCM-to-DSD converter in IHP SG13G2.
Four TDM input ports, each on its own bit clock, write dual-clock elastic
buffers that the 137 MHz core reads. Ratio trackers give each sync group its
resampling step, a polyphase resampler and a linear interpolator lift every
channel to the DSD rate, and two fifth-order one-bit modulator engines drive
sixteen DSD pins at 64x or 256x. SPI sets modes and groups and loads the filter
table. The chip has a pad ring, nine kit SRAMs, full scan with clock gating and
two modes, `func` and `shift`.

![Routed chip of release 1.3, run R17 (474b8d1)](runs/r17_routed.png)

![CORE_CLK tree of run R15, final database, buffers shaded by cell size, tree report TM5](runs/r15_core_clk_tree.png)

![Placed core of release 1.2 shaded by unit, clock gates in black, run R9](runs/r9_place_units.png)

The design is **not signed off**: only SIGNOFF PASS signs it off.
Release 1.3 is complete and tagged `v1.3`. Its release run R17, in a fresh
clone with `build/` empty, built the chip with `make gds` at 66e26c6 and
ran `make signoff` at 474b8d1, whose layout inputs are the same, so no
stage was redone. Its sign-off SO28 reads **SIGNOFF OPEN**: 27 checks
pass, and only the two `tool:` rows of `signoff/pending` are open (the
bond-pad slew and the bond-pad pins above Metal5). Every own check of R17
passes. The final database and GDS of R17 equal those of trial D15 byte
for byte. The figures below are those of R17 and SO28.

Release 1.3 mends five faults of the input scheduler and the round
controller, each shown by a unit-bench run that fails on release 1.2 and
passes now, and lays the chip out once from the mended RTL. The tree stage
now cuts leaf buffers whose registers lie in places far apart, which mends
the clock-pin slew and the CORE_CLK and DSD_CLK skew of the first layout,
and each ECO round puts a delay cell at a hold endpoint that the repair
leaves. Section "Release 1.3" gives the faults, the tests and the runs.
The figures below come from the runs named beside them, recorded in
`runs/`.

## Targets and results

Each target of the specification is listed with the measured figure of
release 1.3. SO28 is the sign-off command's reading of the layout of
run R17, and R17 the project's own scripts' reading of it (`make
own-checks`); both come from the `make signoff` of the release run at
474b8d1. M2 is the load measurement of the bench.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, whole run, both modes, clean checkout | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks pass, goals 5 of 5 and record 19 of 19 among them; electrical (bond-pad slew) and routing (bond-pad pins) open on their `tool:` rows | SO28 |
| Power, func workload at 137 MHz, typical corner | goal <= 58.5 mW | 56.216 mW (pads 8.842 mW), estimate; 53.778 mW in release 1.2 | SO28 |
| Clock power, same workload | goal <= 20.0 mW | 16.783 mW, estimate; 15.856 mW in release 1.2 | SO28 |
| Bit-exact with release 1.0.1, functional mode, outside the cut parts | proven | 754 of 754 registers matched, 16,993 of 16,993 points proven, with the input scheduler boxed and six group registers of the round controller cut; eleven planted faults give their expected verdicts (own checks of R17) | R17 |
| Setup, func and shift, all corners, sign-off extraction | >= 0 ns | +0.390 ns worst (func, slow); shift +9.012 ns (slow) | SO28 |
| Hold, func and shift, all corners | >= 0 ns | +0.049 ns worst (shift, slow); func +0.069 ns (fast) | SO28 |
| Clock-gate enables, setup and hold | >= 0 ns | pass in both modes at every corner (slack check); `make report-gate-paths` was not run on R17 (on D10, run GP1: +0.998 ns setup, +0.445 ns hold) | SO28 |
| Port budgets against the pin edge | as specified | pass | SO28 |
| Clock-pin slew of the registers, typical corner | <= 150 ps | 115.25 ps | SO28 |
| Internal slew, every pin but the bond pads, both modes, all corners | <= 1.5 ns | no pin over; least slack 0.049 ns (slow corner) | R17 |
| Slew at the bond pads of the output pads (board load) | `tool:` row | 5.418 / 3.513 / 2.46 ns slow / typ / fast, judged by the command against 1.5 ns | SO28 |
| Capacitance, fanout, port buffers | within limits | pass | SO28 |
| Antenna | pass | pass (command); the strict own check on the merged GDS passes with no marker (own checks of R17) | SO28, R17 |
| LVS | clean | clean, 25 of 25 items | SO28 |
| Routing opens and rules | clean | clean; the top_layer item fails on the bond-pad pins (`tool:` row) | SO28 |
| No signal wire above Metal5 | 0 | 0 (`flow/top_layer_check.py`, 74,777 signal nets) | R17 |
| DRC (kit deck, density) | 0 | 0; the kit deck's recommended Pad.fR rule, which the command does not count, marks 843 pad exits at the 65 bond pads (`make pad-exit-report`) | SO28, R17 |
| Gate-level bench, synthesised and final netlists | all pass | 24 of 24 (the twelve runs of `design.json`, each from three random starts and all ones) | SO28 |
| Equivalence, RTL match, crossings, structure | pass | pass | SO28 |
| Coverage, lines and branches | >= 90% | 99.22% and 97.60% with the extra bench runs; 98.6% and 96.7% from the twelve runs of `design.json` alone | SO28 |
| Mutants | 85% of 30, 70% of 20 | 93.3% (28 of 30) and 95.0% (19 of 20), with the three extra bench runs; the twelve runs of `design.json` alone catch 83.3% and 85.0%, which a `--release` run would judge | SO28, M10 |
| Static IR drop | <= 2.5% | 0.071% (0.848 mV) worst, estimate | SO28 |
| Record of the main figures | within 2% | 19 of 19 (record written by SO26 from trial D15, which R17 repeats byte for byte) | SO28 |
| Deskew, four ports in one group, skews up to half a frame less one BCLK | 16 outputs identical | pass (bench run deskew_same), on the RTL and on the synthesized and final netlists | SO28 |
| CORE_CLK insertion and skew | 3.5 ns, 0.6 ns | 3.289 ns, 0.457 ns | R17 |
| BCLK0-3 insertion and skew | 3.5 ns, 0.5 ns | 1.844 ns, 0.418 ns (BCLK0) worst | R17 |
| DSD_CLK insertion and skew | 3.5 ns, 0.5 ns | 1.761 ns, 0.079 ns | R17 |
| SCAN_CLK insertion and skew | 3.5 ns, 0.6 ns | 3.289 ns, 0.553 ns | R17 |
| Gray bus spread, ten buses, slow and fast | 1.0 ns | 0.706 ns worst (output buffer write pointer, slow) | R17 |
| Gray bus delay, ten buses, slow and fast | 5.0 ns | 1.264 ns worst (`u_eb2` write pointer, slow) | R17 |
| Scan shift through three chains, final netlist | intact | 3,124/3,124/3,123 flops shift intact | R17 |
| No unknown control output after reset, final netlist | 0 | 0 of 69 bits | R17 |
| Utilization at floorplan | at most 52.5% | 52.43%, 57.32% final without fill | R17 |
| Die area, outline fixed at RTL freeze | <= 6,533,136 um2 | 6,533,136 um2 (2,556 um square), fixed in the flow and held by the floorplan check | SO28, R17 |
| Core and die | square | core 1,845.6 x 1,844.64 um, die 2,556 x 2,556 um | SO28 |
| Placed database of the release | repeatable | R17's placed and tree databases equal R15's, and its final database and GDS equal trial D15's, byte for byte | R17 |
| Turnaround of `make signoff` from a clean checkout | 6 h | 1 h 45 min to GDS (`make gds`), then sign-off 1 h 25 min beside views and own checks (`make signoff`): 3 h 11 min in two calls, on a machine shared with other runs | R17, SO28 |
| CI, `.ci/run` with its installs | aim 20 min | 14 min 51 s, 10 steps passed on 2fff1d6, the commit tagged `v1.3` (run CI22); 18 min 12 s on 474b8d1 beside the release run's sign-off (run CI21) | CI22, CI21 |
| Output underruns, 256x, 48 kHz family, 192 kHz in | 0 | 0 | M2, SO28 |
| Load | <= 75% | 72.82% | M2, SO28 |
| Logic cells | planned 31,000 | 58,378 read by sign-off (120,546 synthesis cells) | SO28 |

## Hand-off views

`make views` writes the following into `build/flow/views/` from the routed
database. They are build outputs and are not committed. The views of release
1.3 were written by `make views` on the final database of run R17 (within
`make signoff`, logs `build/flow/logs/views*.log`). `flow/view_digest.py`
lists each view's size, SHA-256 and a digest without write time in
`build/flow/reports/view_digests.txt`. The GDS is written with zero time
stamps and each SPEF with a fixed `*DATE` line, so a rebuild repeats every
view byte for byte. `make compare-views OLD=folder` compares the views with
an earlier set and fails on any view that differs beyond its write time. The
views of release 1.0.1 (run R8) equal those of release 1.0 (run R7). Those of
releases 1.1, 1.2 and 1.3 differ from the earlier ones, because the layout
changed, and they were not compared.

| View | File | Made by | Corner or mode | Run |
|---|---|---|---|---|
| Layout | `final.gds` | `flow/gds.sh`: seal ring, the kit's metal fill, dense Metal2 to Metal5 fill, Activ and GatPoly fill | | R17 |
| Abstract | `leyburn_chip.lef` | `write_abstract_lef -bloat_occupied_layers` | | R17 |
| Timing | `leyburn_chip_slow.lib`, `leyburn_chip_typ.lib`, `leyburn_chip_fast.lib` | `write_timing_model` in func, one OpenROAD session each, with that corner's Liberty and SPEF | slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C | R17 |
| Netlist | `final.v` | final stage, no supply pins | | R17 |
| Parasitics | `final.spef`, `final_slow.spef`, `final_fast.spef` | final stage extraction; capacitance scaled by 1.12 and 0.88, as sign-off extracts | nominal, slow, fast | R17 |
| Constraints | `leyburn_chip_func.sdc`, `leyburn_chip_shift.sdc` | `write_sdc` after the mode's constraints and parasitics | func, shift | R17 |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, Verilator, KLayout, Python 3 with
pytest and docutils, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Tests

The test command is:

    make ci

It runs two lanes side by side. The function lane runs `signoff lock`, the
bit-exactness proof (`make bitexact`) and `signoff run signoff/leyburn.toml
--only lock,design,bench,coverage,mutants` at six jobs. The flow lane runs the model tests and the unit benches, then the
flow through global placement at eight threads with its constraint and
floorplan checks, and `signoff run --early` on the placed database. The
script prints each step's log and a table of step times at the end, and fails
if any step failed. `.ci/run` installs what it uses and calls it.

The chip testbench (`tb/leyburn_tb.sv`) holds fifteen runs. The twelve
in `design.json` are those that the bench, gate-level and coverage checks
run, which is as many as the sign-off command allows there. The runs
`overflow`, `overflow_groups` and `overflow_return` drive buffer
overflows, pairing and offset switches of the input scheduler at the pins
and are listed in `signoff/leyburn.toml` as an extra bench of the same
top, which the coverage and mutants checks count. A sign-off with
`--release` counts the twelve runs alone.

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
(`flow/top_layer_check.py`), the kit's antenna deck on the merged GDS
without credit for diodes that only a higher metal joins, pad ring included,
judged at a ratio of 220 (`flow/antenna_strict.sh`, `flow/antenna_judge.py`,
about 20 minutes), die outline and utilization
(`flow/utilization_check.tcl`), scan shift through the three chains and the
four-state reset check in Icarus (`tests/scan/`), and the bit-exactness proof
with its planted faults. `make own-demo` shows each
of the first six failing on a damaged input (the antenna judgement three
ways). `make signoff` rebuilds the
chip from the committed files to GDS, then writes the views and runs the
whole `signoff run signoff/leyburn.toml` in both modes and the own checks
side by side, and ends with the Pad.fR count of `make pad-exit-report`; it
fails if any of the four did. `make check-demo` shows every
floorplan and constraint check failing once on a damaged input.

`make bitexact` proves the current `leyburn_core` bit-exact with the RTL of
release 1.0.1 in functional mode, with registers matched by name
(`tests/bitexact/`), outside the parts that release 1.3 changed: the input
scheduler is a box whose outputs are free inputs shared by both cores and
whose inputs are compared, and six
group registers of the round controller are cut (`tests/bitexact/cuts.txt`,
each with its reason). The function of those parts rests on the unit
benches. `make bitexact-plants` shows the proof failing on planted
faults. `make ci` runs the proof, and `make signoff` runs both.

`make power-groups POWER_FROM=folder` reads a finished build (`flow/` and
`signoff/leyburn/` of that folder) and writes into `build/power/` the flops of
each unit and clock, the register groups that share one load enable with
the duty of each enable on the workload run, the sign-off power by group,
unit and register group, and the clock group split into tree cells, wires
and sink pins. The duty comes from the locked bench run on the flattened
core of this tree's RTL, so the RTL must be the one the build was made from.
`make power-demo` shows each of these scripts failing on a bad input. Run
PM1 gives the figures of release 1.0.1.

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
| `tests/` | generated test cases, unit benches, scan and bit-exactness checks, CI script |
| `model/` | bit-exact Python reference model and its tests |
| `constraints/` | SDC per mode |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

## Releases

Each release gives the figures of one commit. A tag does not travel with a
clean clone, so each release is named by that commit as well. The commits
after it up to the tag change only the documents and run records.

| Release | Figures of commit | Tag | Clean run and sign-off run |
|---|---|---|---|
| 1.3 | 474b8d1 | `v1.3` | R17, SO28 (`make gds` at 66e26c6, `make signoff` at 474b8d1, the same layout inputs); earlier R13, SO22 at 414a29c and R15, SO25 at 32a2bbc, which failed; first layouts D7 (SO18, SO19) and R12 (SO20), records from D10 (SO21) and D11 (SO23) |
| 1.2 | 41a73f1 | `v1.2` | R10, SO16; R11, SO17 at 2aa6d0f (antenna check script fixed, same layout) |
| 1.1 | 5e5ca93 | `v1.1` | R9, SO10 |
| 1.0.1 | 161249b | `v1.0.1` on ad83e1a | R8, SO9 |
| 1.0 | b7c6177 | `v1.0` on 75a5da9 | R7, SO8 |

A release is rebuilt in a fresh clone, in which `git checkout` of the commit
of its figures is followed by one `make signoff` with `build/` empty. The
call rebuilds the chip from the committed files, writes the views, and runs
the own checks and the whole sign-off side by side.

## Release 1.3

Release 1.3 mends five faults of the input scheduler and the round
controller, which simulations at the chip pins of release 1.2 showed with
legal input. It is laid out once from the changed RTL, with the die,
floorplan, pads, macros and constraints of release 1.2, the existing runs
and cases of the chip testbench unchanged, and no ECO or metal change, so no ECO script is left
that the layout no longer needs. The flow gained two steps for the new
placement: the tree stage cuts leaves that reach registers far apart, and
each ECO round puts a delay cell at a hold endpoint that the repair leaves.
The release run R13 (`make signoff` at 414a29c) read SIGNOFF FAIL on
the fanout of two clock buffers, which the flow at d1f79fb mends (layout
D11, sign-off SO23). The scheduler then changed once more (below), and the
release run R15 of that RTL (`make signoff` at 32a2bbc) reads SIGNOFF FAIL
on the record check alone, with the CORE_CLK skew and the spread of two
Gray buses over their limits in the own checks. The ECO rounds changed for
both (commits ad2b32b, 5b6db65, ebcf816 and 21f1c2a; record
`runs/r15_release_1_3.rst`). The chip testbench then gained three runs
for the scheduler's drops, pairing and offset switch (below). The release
run R17, `make gds` at 66e26c6 and `make signoff` at 474b8d1 in one fresh
clone, reads SIGNOFF OPEN (SO28) with every own check passing, and its
final database and GDS equal those of trial D15 byte for byte.

The faults, the mends and the unit-bench runs that show them are listed
below. Each run fails on the RTL of release 1.2 (c99e2fc, runs U1) and passes
on the RTL of ee9d991 (20 of 20 input runs and 5 of 5 resampler runs). The
interface states the new rules in sections 8.2, 8.4, 9.1, 9.3 and 9.5.

Fault 3 also occurred where the first mend did not reach it, which a unit
run written for a mutant survivor showed after the first release run. With
two members starved, the reference overflows at every frame and pairs the
other member again, and that member's offset switch ended its starved count.
From 33 frames ahead of its newest frame it gave zeros without UNDERFLOW, and
later it played stale frames. A GROUP write that moved another port ended the
count of every port in the same way. Commits a57f831 and ea09686 mend
both: a new read offset moves the count by the same step, one cycle later,
and only a GROUP write that moves the port itself ends it. The runs
`underflow_pair` and `underflow_regroup` fail on ee9d991 (236 and 400
errors, run U3) and pass on ea09686 with the other 21 input runs (run U5).
Interface section 9.3 already states the rule that they check, so the
interface is unchanged. In a57f831 the count took the step in the cycle of
the change, which put the pairing decision and the count's sum in one
cycle, and its placement (run D12) missed setup by 1.4 ns before repair;
ea09686 takes the step from the read offset and a copy one cycle older.

| Fault | Mend | Unit runs |
|---|---|---|
| 1. A member leading the reference across the release read zeros for frame 0, so identical input gave different streams | Frame 0 is the oldest frame that every live member holds | input `start_lead` |
| 2. A member completing in the reference's core cycle was never LIVE; a lower port one cycle behind a higher one was admitted two frames late | Pairing at once on completions in one cycle, ports of an empty group admitted together, a frame that finds no reference ready taken again a cycle later | input `pair_same`, `pair_four`, `pair_lag`, `pair_lead` |
| 3. A port read faster than written stopped flagging UNDERFLOW from 64 frames ahead and played frames 128 frames old | A starved port counts how far the frame due runs ahead, in 8 saturating bits; a new read offset moves the count, and only a GROUP write that moves the port ends it (a57f831, ea09686) | input `underflow_far`, `underflow_pair`, `underflow_regroup` |
| 4. After the reference dropped a frame that a lagging member kept, the member stayed a frame off; at 0.75 of the ratio a leading member fell behind | Gaps timed between completions, written or dropped; a re-paired member keeps its old offset for held frames until its switch frame | input `drop_stall`, `drop_slow` |
| 5. RUNNING stayed 1 through an output reset, and the first words after it carried the old segment | RUNNING falls with the group's ready; the group is retired at the next round start | resampler `sinc64_output_reset` |

Changes to the checks:

- **Bit-exactness:** the whole-core proof against release 1.0.1 cannot pass
  for the changed function. `make bitexact` now boxes the input scheduler and
  cuts six group registers of the round controller in both cores
  (`tests/bitexact/cuts.txt`, each entry with its reason), and proves the
  rest bit-exact with release 1.0.1: 754 of 754 registers and 16,993 of
  16,993 points (run BX1 on 372111c). It says nothing about the function of
  the cut parts, which the unit runs cover. Two plants just outside the cuts
  join the nine, and all eleven give their expected verdicts.
- **Unit benches:** the input bench gains override mode, GROUP settings, a
  stand-in that pulls several groups and stalls, and sixteen runs; the
  resampler bench gains the output-reset run and a check on every run that
  RUNNING falls within four cycles of `group_ready`.
- **Mutants:** the chip testbench gains three runs that overflow the
  input buffers at the pins: `overflow` (four ports in group 0, members
  leading and lagging by 62 and 63 BCLK periods, five DSD_CLK stalls
  under the loss limit ending at different points of the reference's
  frame), `overflow_groups` (two groups of two ports, started about 30
  frames apart) and `overflow_return` (port 0 returned to its group by a
  GROUP write after drops, in 17 steps of half a core cycle). The frames
  that a port can drop carry zeros on every port, so that the members of
  a group must give one DSD stream when the pairing and the offset switch
  follow Interface section 9.1, and `overflow_return` compares the two
  ports' FILL. Every run writes what it expects from the interface. With
  them the mutants check catches 28 of 30 and 19 of 20 (run M10 on
  0946fed), and the five survivors of the mended scheduler are caught:
  20, 27 and 94 by `overflow`, 21 by `overflow_groups` and 104 by
  `overflow_return`. The twelve runs of `design.json`, the most that the
  command allows there, are unchanged, so the three runs stand in
  `signoff/leyburn.toml` as an extra bench, which a `--release` run does
  not count (83.3% and 85.0% by those twelve alone).
- **Pull timing:** the scheduler answers a pull in 13 cycles (11 before), so
  a full round takes at most 291 of the 356.8 cycles of the shortest
  segment.

The layouts of the release, with their sign-off runs, give the figures
below against release 1.2. Run D7 is the first layout of the mended RTL
(372111c, unchanged flow). Run R12 is a clean `make signoff` of 12b22f5,
whose tree stage cuts leaves that reach registers in places far apart,
stopped once its GDS was written. Run R13 is the release run of 414a29c and
R15 that of 32a2bbc, after the last scheduler mend. Run R17 is the release
run of the changed ECO rounds. The records are
`runs/d7_release_1_3.rst`, `runs/r13_release_1_3.rst` and
`runs/r15_release_1_3.rst`.

| Figure | 1.2 (R10, SO16) | D7 (SO18, CK1) | R12 (SO20, own checks by hand) | R13 (SO22) | R15 (SO25) | R17 (SO28) | Target |
|---|---|---|---|---|---|---|---|
| Register clock-pin slew, typical corner | 122.54 ps | **207.05 ps**, 14 pins of engine 0 bank 7 | 88.75 ps | 88.75 ps | 115.25 ps | 115.25 ps | <= 150 ps |
| CORE_CLK insertion and skew | 3.234, 0.516 ns | 3.498, **0.775 ns** | 3.304, 0.558 ns | 3.304, 0.558 ns | 3.479, **0.676 ns** | 3.289, 0.457 ns | 3.5, 0.6 ns |
| DSD_CLK insertion and skew | 1.957, 0.268 ns | 2.187, **0.520 ns** | 1.867, 0.202 ns | 1.869, 0.202 ns | 1.767, 0.085 ns | 1.761, 0.079 ns | 3.5, 0.5 ns |
| SCAN_CLK insertion and skew | 3.305, 0.592 ns | not read | 3.304, 0.558 ns | 3.304, 0.558 ns | not read | 3.289, 0.553 ns | 3.5, 0.6 ns |
| Utilization at the floorplan | 51.10% | **52.61%** | 52.40% | 52.40% | 52.43% | 52.43% | <= 52.5% |
| Setup, worst (sign-off) | +0.433 ns | +0.282 ns | +0.483 ns | +0.483 ns | +0.505 ns | +0.390 ns | >= 0 |
| Hold, worst (sign-off) | +0.005 ns | +0.062 ns | **-0.342 ns** (shift, `spi_cs_n`) | +0.034 ns | +0.045 ns | +0.049 ns | >= 0 |
| `power_mw` (estimate) | 53.778 | 56.683 | 54.922 | 54.923 | 56.272 | 56.216 | goal <= 58.5 |
| `clock_power_mw` (estimate) | 15.856 | not read | 15.578 | 15.579 | 16.840 | 16.783 | goal <= 20.0 |
| Wire length | 3.747 m | 4.012 m | 3.971 m | 3.970 m | 3.954 m | 3.954 m | |
| Whole sign-off | SIGNOFF OPEN, 27 pass | SIGNOFF FAIL (SO19), only clocks | FAIL on slack (subset run) | **SIGNOFF FAIL**, 26 pass; electrical fails on fanout 9 against 8 at two clock buffers; mutants, routing and the bond-pad slew open on their pending rows | **SIGNOFF FAIL**, 25 pass; record fails on `power_mw`; mutants, routing and the bond-pad slew open on their pending rows | **SIGNOFF OPEN**, 27 pass; only the bond-pad slew and the bond-pad pins open on their `tool:` rows | PASS |

Causes and what was done:

- **Utilization:** the scheduler grew from 885 to 1,229 flops. Commit
  ee9d991 removes 112 of them (the per-port frame period, a step-1 copy of
  the reference's oldest frame and one of two prepared wanted frames), which
  gives 52.40% at the floorplan (runs UT1, R12).
- **Clock-pin slew and skew:** the tree builder gave some leaf buffers
  registers from two or three places far apart: on ee9d991's placement 60
  leaves below the clock gates and in the DSD_CLK tree reached registers
  over 200 um away (engine bank leaves up to 507 um), and 40 of the 54
  DSD_CLK registers got a buffer of their own one level deeper. The tree
  stage (`flow/cts.tcl`, section "Leaves over two clusters") now splits
  the registers of a leaf that reaches over 150 um into groups of at most
  200 um span, each behind the leaf or a copy of it at the group's centre,
  driven from the leaf's input, so that every register keeps its depth
  (tree-stage runs CT12 to CT14).
- **Hold:** in R12 the shift ECO round's hold repair left the input
  `spi_cs_n`, whose pad drives the first SPI synchronizer stage alone, at
  -0.503 ns (RSZ-0064) and sign-off read -0.342 ns. Each ECO round now puts
  a delay cell in front of every endpoint that the repair leaves under 0
  (`flow/eco.tcl`, `hold_delay_cells`; commit 85894f1).
- **Record:** the figures of sign-off's record check (`runs/signoff.csv`)
  were renewed by run SO21 on the layout of run D10, which R13 repeats
  byte for byte (final database and GDS); SO22's record check passes, 19
  of 19.
- **Fanout:** SO21 left out the electrical check, and SO22 found two clock
  buffers with nine loads: the tree stage split a net of 18 loads (a branch
  that the cut leaves had grown) into two halves only. Commit d1f79fb
  splits such a net into as many parts as eight loads need (trial CT15).
  Its layout D11 has no clock net over eight loads, and SO23 on it passes
  fanout and renewed `runs/signoff.csv`; its clean run R14 repeated D11
  byte for byte and was cut off in its sign-off by a shutdown of the
  machine.
- **Layout of the last mend:** R15, the first layout of ea09686's RTL to
  end, failed two own checks. The output buffer words' registers came
  late on the extraction behind the delay buffers that the tree stage had
  put before their gates on placement estimates (CORE_CLK skew 0.676 ns),
  one launch register of the `u_eb0` write pointer lay 370 um from its
  first stage (1.174 ns of spread), and the shift round's hold repair put
  delay cells on two of five bits of the output write pointer (1.070 ns).
  The ECO rounds now even out a Gray bus whose spread is over 0.6 ns with
  delay cells on its early bits (`flow/gray_balance.tcl`), and the hang
  round holds each clock gate to the CORE_CLK mean on the extraction and
  hangs late leaves above the gates again (`flow/eco_hang.tcl`). Trial
  D14 passed the Gray buses (0.707 ns worst) and left CORE_CLK at 0.626 ns
  and SCAN_CLK at 0.682 ns. Trial D15, `make gds` of 21f1c2a from R15's
  route, passes both own checks: CORE_CLK 3.289/0.457 ns, SCAN_CLK
  3.289/0.553 ns, Gray spread 0.706 ns worst (`runs/r15_release_1_3.rst`).
  The release run R17 repeats D15's final database and GDS byte for byte.

## Release 1.2

Release 1.2 designs the clock trees for power and changes nothing else: the
RTL is that of release 1.1 (`git diff 5e5ca93 -- rtl/` is empty), the chip
testbench and its cases stay locked, and the flow up to placement is
unchanged, so the placed database of the release equals R9's (`place.odb`,
SHA-256 `0c5dc9312db771aee85077f3ac522892554e2b3b38805d35219709c92eef13a3`
in both). Its figures come from run R10, one `make signoff` in a fresh clone
of commit 41a73f1 with `build/` empty, and the sign-off run SO16 inside it.

The goals of the release replace those of release 1.1 in
`signoff/leyburn.toml`, read by the sign-off power check on the workload run
at the typical corner. All power figures are estimates, because sign-off's
power rests on the typical corner and on activity from a simulation without
cell delays.

| Figure | Goal | 1.1 (SO10) | 1.2 (SO16) |
|---|---|---|---|
| `power_mw` | <= 58.5 | 68.764 | 53.778 |
| `clock_power_mw` | <= 20.0 | 30.736 | 15.856 |
| Sequential group, mW | | 24.054 | 23.959 |
| Combinational group, mW | | 2.359 | 2.347 |
| Macro group, mW | | 2.776 | 2.775 |
| Pads, mW | | 8.839 | 8.841 |

The clock group splits as follows (`make power-groups`, run PM2 on R9's
build and run PM3 on R10's).

| Part of the clock group, mW | 1.1 (PM2) | 1.2 (PM3) |
|---|---|---|
| Tree cells' own internal power | 20.340 | 7.982 |
| Wire switching | 4.309 | 4.204 |
| Flop clock pins | 2.295 | 2.295 |
| Tree cell input pins | 3.720 | 1.304 |
| Gate, SRAM and latch clock pins | 0.066 | 0.066 |
| CORE_CLK above the gates | 24.491 | 12.663 |
| CORE_CLK below the gates | 5.033 | 2.626 |
| Clock group | 30.736 | 15.856 |

The trees by part, measured by `make tree-report` on the final database
with the sign-off extraction and activity (run TM1 on R9, run TM2 on R10;
estimates), are given below; the specification, section 7.4, gives them by
level.

| Tree | 1.1 (TM1) | 1.2 (TM2) |
|---|---|---|
| Tree buffers, all clocks | 2,297: 2,193 buf_16, 62 buf_8, 42 buf_1 | 2,477: 1,501 buf_4, 676 buf_8, 74 buf_16, 226 buf_1 |
| CORE_CLK above the gates, tree buffers | 722 buf_16, 22.86 mW | 426 buf_8, 280 buf_4, 12 buf_16, 12.17 mW |
| CORE_CLK below the gates, tree buffers | 1,267 buf_16, 4.94 mW | 1,029 buf_4, 184 buf_8, 54 buf_16, 2.61 mW |
| Trunk | 4 buf_16 | 4 buf_16 |
| Delay buffers (buf_1) | 42, before clock gates | 41 before clock gates, 185 before early branch nets |
| Dummy loads | 391, 1.44 mW | none |
| BCLK0-3 tree buffers, each | 42 to 47 buf_16 | 38 to 42 buf_4 and 3 to 7 buf_8, at most one buf_16 |
| DSD_CLK tree buffers | 14 buf_16, 26 buf_8 leaves | 1 buf_16, 17 buf_8, 22 buf_4, 2 buf_1 |
| Clock group by the tree report (estimate) | 31.22 mW | 16.15 mW |

Changes since release 1.1:

- **Tree builder** (`flow/cts.tcl`): buf_16 levels, buf_4 leaves with no
  dummy loads (`-sink_clustering_buffer`, `-dont_use_dummy_load`), the
  late sinks (SRAM clock pins, lockup latches, clock muxes' test inputs)
  hung on the built tree before any cell is sized (finding T2).
- **Tree sizing** (`flow/tree_size.tcl`): clock gates lifted off their
  leaves, one leaf cell under each branch net sized for its most loaded
  leaf (finding T1), branch buffers sized by load from buf_4, late branches'
  leaves raised and early branches delayed against each clock's own mean.
- **Clock wire values:** the tree stage estimates clock wires at 0.5 ohm/um
  and 0.17 fF/um, fitted on the extraction of run D1, in place of the
  platform's 2.49 ohm/um.
- **ECO hang round** (`flow/eco_hang.tcl`, stage `eco_hang` before the
  shift round): on the routed extraction, the leaves of a branch net with a
  register clock pin over 0.185 ns of slew at the slow corner go a size up,
  and each clock mux's test input hangs again where its registers meet the
  SCAN_CLK mean.
- **Tree report** (`make tree-report`, `make tree-demo`): the tree's cells by
  clock, side of the gates, role and level, leaf arrivals, clock-pin slews,
  the power of each part, and a picture of the CORE_CLK tree shaded by cell
  size; `flow/tree_compare.py` sets two reports side by side.
- **Strict antenna check** (`make check-antenna-strict`, among the own
  checks): the kit's antenna deck without credit for diodes that only a
  higher metal joins, on the merged GDS, the pad ring included.
- **Slack profile** (`make slack-profile`): `flow/slack_profile.tcl` in each
  binding mode, corner and check, one corner a session.

The CORE_CLK tree of release 1.2 is shown at the top, beside the routed
chip; that of release 1.1 (run TM1, the same shading: larger cells darker)
is shown below.

![CORE_CLK tree of release 1.1, run TM1](runs/r9_core_clk_tree.png)

Figures of the release:

- **Verdict:** SIGNOFF OPEN (SO16), 27 checks pass, record 19 of 19 and
  goals 5 of 5 among them; electrical and routing are open only on their
  `tool:` rows, as in every earlier release. The design is not signed off,
  because only SIGNOFF PASS signs it off.
- **Record:** run SO15 wrote `runs/signoff.csv` from run D6, a `make gds`
  of the same flow (0418fc4) in a fresh clone, before R10 started. D6 and
  R10 give the same SHA-256 for every stage database from the placement to
  the final one and for the GDS, so the record check of the clean run passes
  in the same call.
- **Clocks** (own clock check of R10, slow corner with derates): CORE_CLK
  3.234 ns insertion and 0.516 ns skew (2.941 and 0.478 ns in R9); SCAN_CLK
  3.305 and 0.592 ns; BCLK0-3 at most 1.864 ns and 0.266 ns; DSD_CLK 1.957
  and 0.268 ns. Register clock-pin slew 122.54 ps at the typical corner
  (SO16, 118.08 ps in SO10).
- **Timing** (SO16): setup +0.433 ns in func (`spi_miso`, +0.674 ns in
  release 1.1, since the insertion rose by 0.29 ns), +9.232 ns in shift;
  hold +0.095 ns in func and +0.005 ns in shift (slow corner, input
  `tdm1_data` against the late SCAN_CLK edge of ports 0 and 1).
- **Tree stage and routing:** the tree stage took 382 s (500 s in R9); the
  ECO hang round 374 s; it raised the leaves of one DSD_CLK branch net for
  clock-pin slew and moved the test inputs of two clock muxes. The hang list
  with each pin's net is in `runs/r10_release_1_2.rst`.
- **Trials:** CT1 to CT11 at the tree stage on R9's saved placement
  (estimates) and the routed runs D1 to D6 chose the rules above
  (`runs/ct_tree_trials.rst`, rows in `runs/runs.csv`).
- **Own checks** (R10): clocks, Gray buses (worst spread 0.981 ns on the
  `u_eb3` write pointer at the slow corner, limit 1.0 ns), slew, top layer,
  utilization, scan shift, reset check, bit-exactness and its plants and
  the own demo pass. The strict antenna check failed to run (see the top of
  this README); run AS1, the fixed script on R10's GDS: `ANTENNA STRICT PASS`: 10 markers in 31 rules over the kit's ratio of 200, all at two points 1.7 um apart in the core near (1,661, 1,249) um with a ratio of 200.12 on Metal3 to TopMetal2, none at the pad ring, none over the check's limit of 220 (1,179 s, `runs/as1_antenna_strict.txt`)..
- **Repeat with the fixed script:** run R11, `make signoff` at 2aa6d0f in
  a fresh clone, gives R10's final database and GDS byte for byte, exits 0
  with every own check passing, and its sign-off SO17 reads SIGNOFF OPEN
  (27 pass, record 19/19, goals 5/5), 2 h 24 min in one call.
- **Slack profile:** `make slack-profile` on R10's final database
  (`runs/r10_slack_profile.txt`).
- **Rebuild:** 73 min to GDS and 53 min of sign-off beside the views and own
  checks, 2 h 7 min in one call (R10), against 1 h 55 min for R9.

## Release 1.1

Release 1.1 recovers clock power by gating the register groups that load
seldom. The die, the core box, the pads and the macros are those of release
1.0.1, the chip testbench and its cases are locked at its content, and the
function is the same bit for bit. Its figures come from run R9, one `make
signoff` in a fresh clone of commit 5e5ca93 with `build/` empty, and the
sign-off run SO10 inside it. Run G1, one `make signoff` of the first gated
landing (commit 9fbdef9), is given beside them where it explains a change.

The goals of the release are two rows of `[[goal]]` in
`signoff/leyburn.toml`, read by the sign-off power check on the workload run
at the typical corner. Their figures before and after are given below. All
of them are estimates, because sign-off's power rests on the typical corner
and on activity from a simulation without cell delays.

| Figure | Goal | 1.0.1 (SO9) | G1 | 1.1 (SO10) |
|---|---|---|---|---|
| `power_mw` | <= 81.3 | 90.432 | 67.663 | 68.764 |
| `clock_power_mw` | <= 31.0 | 38.668 | 29.523 | 30.736 |
| Sequential group, mW | | 37.479 | 24.098 | 24.054 |
| Combinational group, mW | | 2.674 | 2.422 | 2.359 |
| Pads, mW | | 8.838 | 8.846 | 8.839 |

Changes since release 1.0.1:

- **Clock gates:** 41 gates beside the 16 engine bank gates, 57 in all. Each
  is the `clock_gate` wrapper of the kit cell sg13g2_slgcp_1 with its test
  enable on `scan_en`, and each is also open while the reset of its flops is
  asserted (the output words and the accumulators have none). The hold
  multiplexers are removed where the gate holds the value. Logic cells
  fell from 56,926 (SO9) to 55,222 (SO10), and the flops stay at 9,107.
- **Measurement first:** run PM1 measured, on release 1.0.1, the flops of each
  unit, 277 register groups with the duty of their load enable on the
  workload, the power of each group and the split of the clock group, and
  ranked the groups by flops x (1 - duty).
- **Bit-exactness proof:** `make bitexact` (`tests/bitexact/`) proves the RTL
  bit-exact with that of 1.0.1 in functional mode, with registers matched by
  name. It runs in CI's function lane and, with its planted faults, in
  `make signoff`.
- **Survivor checks:** each of the five survivors of the mutants check of the
  first gated landing (run M4) has a check in the unit bench of its block.
- **Clock trees:** the gates stay in the CORE_CLK tree, which is built with
  balanced levels (CTS trial X4: 0.526 ns of skew at the tree stage against
  0.920 ns for G1's tree), a gate whose registers arrive early gets one to
  three delay buffers in front of it (trial X7: 0.575 to 0.517 ns), tree
  nets over 8 loads are split, and a BCLK or DSD_CLK register more than
  200 um from its leaf driver gets a leaf buffer. In G1 the gates were hung
  by hand as in 1.0.1, and the routed CORE_CLK skew was 1.004 ns against
  0.6 ns. `make report-gate-paths` lists the setup and hold slack of every
  gate enable on the final database.
- **Utilization check:** it fails only on a starting utilization more than
  half a point above the 52% that sized the core, because the frozen core now
  holds a smaller netlist (51.46% in G1, 51.10% in R9).

The gated groups are listed below with their flops and the duty of their
enable on the workload run of release 1.0.1 (run PM1, after reset). Where a
gate merges several groups of PM1, the range of their duties is given.

| Group | Gates | Flops | Duty (PM1) |
|---|---|---|---|
| Engine channel banks (since 1.0) | 16 | 2,032 | 0.089 |
| Interpolator value and slope rings | 1 | 784 | 0.757 |
| Interpolator N of each pair | 8 | 384 | 0.068 |
| Output buffer words | 16 | 256 | 0.006 |
| Register-file access group (configuration, table access, read snapshot) | 1 | 447 | 0 to 0.001 |
| Tracker windows | 4 | 176 | 0 to 0.001 |
| Tracker dividers | 4 | 424 | 0 to 0.001 |
| Scheduler staging slots | 4 | 384 | 0.001 |
| Resampler phases | 1 | 128 | 0.001 |
| Resampler accumulators | 1 | 106 | 0.239 |
| Resampler results | 1 | 51 | 0.023 |

The clock group of release 1.0.1 splits as follows (run PM1): the tree
cells' own internal power 25.19 mW, nearly all in sg13g2_buf_16 buffers, the
input pins of the tree cells 4.58 mW, the clock wires 5.11 mW and the flop
clock pins 3.76 mW, of 38.668 mW. In release 1.1 (run PM2, `make
power-groups` on R9's build) the same parts read 20.34, 3.72, 4.31 and
2.30 mW of 30.736 mW. The tree, still nearly all sg13g2_buf_16, has not been
designed for power (specification, section 11).

Figures of the release:

- **Bit-exactness** (proof run B2 of `make bitexact` at c8efb85): 884 of 884
  registers matched by name, clock and reset, 19,500 of 19,500 points
  proven, 105 s.
  `make bitexact-plants`: the correct gating passes and the eight planted
  faults fail (tracker divider enable tied high, window clear missed, hold
  removed, scan test enable tied high, engine enable tied high, shifted word
  enable, renamed register, changed reset value), 433 s.
- **Mutants** (run M4, the draw of the first gated landing at 9fbdef9): 26 of
  30 against a bar of 26 and 19 of 20 with one more proved equivalent.
  Survivors 6, 15, 27, 29 and 90 each fail a unit-bench check that passes on
  the design; the record of run M4 gives the cause of each and why the chip
  bench misses it.
- **Bit-exactness in the release run:** R9's own checks ran the proof (884
  of 884 registers, 19,500 of 19,500 points, 108 s) and the plants (PLANTS
  PASS, 391 s).
- **Clocks** (R9): CORE_CLK insertion 2.941 ns and skew 0.478 ns, against
  3.181 and 1.004 ns in G1; clock-pin slew 118 ps (SO10) against 202 ps; no
  tree buffer over a fanout of 8.
- **Verdict:** SIGNOFF FAIL (SO10), 27 checks pass. Record fails because
  `runs/signoff.csv` holds the figures of release 1.0, from which the power,
  the setup slack, the synthesized cell count and the excepted endpoints
  have moved; renewing it with `--record` was not part of this run.
  Electrical and routing fail only on their `tool:` rows, as in SO8 and SO9.
- **Rebuild:** 58 min to GDS and 56 min of sign-off beside the views and own
  checks, 1 h 55 min in one call (R9), against 2 h 1 min for R8.

## Release 1.0.1

Release 1.0.1 gives the figures of commit 161249b: run R8, one `make
signoff` in a fresh clone with `build/` empty, and the sign-off run SO9
inside it. The commits after 161249b up to the tag `v1.0.1` change only the
documents and run records. The layout is that of release 1.0: every stage
database from the floorplan to the final one, the DEF, both pictures and
every view but for its write time are the same as R7's. Release 1.0 stays
buildable from commit b7c6177 (see Releases).

Changes since release 1.0:

- **Bench compile time:** the bench holds its loop bounds in variables, so
  that Verilator no longer unrolls the loops inside the tasks that it
  inlines. The main process of the bench model fell from 59 MB to 4.5 MB of
  C++, and the function checks from 4,458 s (CI9) to 326 s (FN1).
- **Deskew on all 16 outputs:** bench run deskew_same (below).
- **Interpolator survivor:** bench run deskew ends with a sweep that moves
  ports 1 to 3 out of group 0 and back on every core cycle of a 44.1 kHz
  segment, which catches the boundary-term mutant (run M3). Its old reason
  was wrong; see `runs/m3_survivors.rst`.
- **Frozen outline:** the die and core box are fixed values of the flow, and
  the floorplan check fails on any other outline.
- **Views:** `final.gds` has zero GDS time stamps and every SPEF a fixed
  `*DATE` line, and `make views` writes `build/flow/reports/view_digests.txt`
  with each view's SHA-256 and a digest without write time.
- **Pad.fR count:** `make signoff` ends with `make pad-exit-report`.
- **CI:** the function checks run beside the flow; `.ci/run` took 6 min 44 s
  (run CI11) against 84 and 87 min (CI8, CI9).
- **Pending rows:** their reasons name the runs of this release and the retry
  RT1, in which both `tool:` rows fail as before with sign-off 1.6d.

Figures of the release:

- **Verdict of the clean run:** SIGNOFF OPEN (SO9), 28 checks pass, none
  fails but on a `tool:` row. The design is not signed off, because only
  SIGNOFF PASS signs it off.
- **Pending rows:** the two rows of release 1.0, with their reasons renewed.
  In SO9 they cover exactly the failing items, and their own checks pass in
  R8 (`flow/slew_check.tcl`: no pin over, worst 1.335 ns;
  `flow/top_layer_check.py`: no signal wire or via above Metal5).
- **Deskew** (bench run deskew_same, SO9): the four ports in one group with
  one signal on every channel of every port; port 1 lags port 0 by 63 BCLK
  periods, port 2 leads by 63 and port 3 lags by 31.5, where 63 is half a
  frame less one BCLK; 176.4 kHz input, 256x output on the 44.1 kHz family.
  All 16 outputs are bit-identical to output 0 over 4,557 DSD bits each, and
  output 0 equals its model stream over 4,096 bits, on the RTL and on the
  synthesized and final netlists (three random starts and all ones each).
  Run deskew, with four slot tones, stays beside it for the slot and port
  mapping.
- **Mutants:** 28 of 30 and 20 of 20 (SO9). Survivors 6 (the lost reset of
  one engine bank) and 14 (a coefficient-bank write that only changes a read
  register) remain, with the reasons in `runs/m3_survivors.rst`.
- **Pad.fR:** 843 markers of the kit deck's recommended pad-exit rule, at
  all 65 bond pads, on Metal2 to TopMetal2, 143 um from the die edge (SO9).
  They lie where each I/O cell's own 3 um pad stub meets a 4 um gap to its
  body; see `runs/r8_release_1_0_1.rst`, section 7.
- **Rebuild:** `make signoff` in a clean checkout took 68 min to GDS and
  54 min of sign-off, 2 h 1 min in one call (R8), against 3 h 30 min for R7.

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
its figure and the runs that gave it. Apart from those rows:

- Release 1.3 is not signed off: its sign-off SO28 reads SIGNOFF OPEN on
  the two `tool:` rows of `signoff/pending`. Its release run R17 made the
  layout with `make gds` at 66e26c6 and the sign-off with `make signoff`
  at 474b8d1, in the same clone, since the three testbench runs were added
  while the layout ran; the layout's inputs are equal in both commits and
  make redid no stage. A single call at 474b8d1 was not made.
- Weaknesses of the input scheduler's tests, noted and not checked
  further: the unit bench's stand-in for the round controller never stops
  a group that has emptied; `tracker_valid[3:1]` is tied high in the input
  bench; a port reset and released while its group reads about 63 frames
  behind its newest frame overflowed, was paired again at every frame and
  gave silence without UNDERFLOW for dozens of pulls (seen in a scratch
  run, not compared with the interface); by reasoning, a port paired again
  only at a GROUP return reads the frames written between its last drop
  and the return as many frames off as it dropped (not simulated); by
  reasoning, a change of the read offset by a pairing in the cycle in
  which the starved count is set leaves the count off by that step.
- The unit runs of release 1.3 have these known limits: `drop_lead` covers
  port 1 leading only, so a lagging member's own drop deciding its pairing
  and the drop timing of ports 2 and 3 are not run; `drop_group` catches
  survivor 20 only with group 0 running 16 to 48 pulls behind; the ±2 frame
  and half-the-pulls bounds of `drop_slow` are the bench's own figures, not
  the interface's; the output-reset run of the resampler bench drops ready
  only while the round controller is idle, and not for the 300 us of the
  fault report.
- Mutants: the check passes only with the extra bench runs (28 of 30 and
  19 of 20, run M10). The twelve runs of `design.json` alone catch 25 of 30,
  and a sign-off with `--release` judges those alone, so it would fail the
  bar. Survivors 6, 15 and 90 are those of release 1.1, each caught by a
  named unit-bench check (`runs/m4_survivors.rst`); the equivalence of 15
  at the pins rests on reading the RTL and the kit model, not on a proof.
- Limits of the overflow runs, noted and not changed: each scheduler
  survivor is caught by one run only; survivor 104 is caught only where a
  return meets the shared frame completion within about a core cycle, which
  one of the 17 steps of `overflow_return` does (core periods of 7.290 and
  7.300 ns also catch it in scratch runs), so a change of synchronizer
  latency could move it out of the sweep; a misread inside the zeroed
  frames is not visible, only one that persists into the frames after
  them; the OUT_STOPPED check inside each stall and the per-stall OVERFLOW
  check have not been seen to fail on a bad input; `overflow_return` reads
  equal reading through FILL, with a tolerance of 8 words.
- Built from the RTL with `+verilator+rand+reset+1` (random initial
  values), every bench run stops at time 0 on the RTL assertion
  `no_fall_during_load` of `spi_target`. The sign-off's RTL runs use no
  random initial values, and its gate-level and mutant runs carry no RTL
  assertion, so no check sees it; it was not traced.
- SCAN_CLK skew was 0.558 ns against 0.6 ns in R13 and 0.592 ns in
  release 1.2. R15's clock check stopped at the failing func mode, and in
  trial D14 it read 0.682 ns, from the clock pin of `u_eb2`'s SRAM at
  2.746 ns (as in R13) to ungated leaves at 3.43 ns. A buffer chain of
  their own from the tap net for the registers behind the clock muxes'
  test inputs was not tried (`runs/ct_tree_trials.rst`, section 5).
- The Gray bus spread was 0.577 ns at worst in R13; in R15 two buses
  failed (first item), and in trial D14, with the new balance step, the
  worst was 0.707 ns (output buffer write pointer, slow corner). The step
  adds delay cells on the early bits, so a bus's total delay grows
  (1.223 ns worst in D14, against 5.0 ns).
- In run R10 the strict antenna check could not run (a relative report path
  in its script), so that call of `make signoff` exited with an error; the
  script was fixed in 2aa6d0f and run on R10's GDS by hand (AS1). A clean
  `make signoff` at 2aa6d0f, run R11 (03:58 to 06:22, 2 h 24 min, beside run AS1 and CI run CI15) repeated R10 in one call with exit status 0: the same SHA-256 for the final database and the GDS, every own check passing (the strict antenna check as in AS1), and SO17 inside it reading SIGNOFF OPEN with 27 checks passing, record 19 of 19 and goals 5 of 5.
- The write clock pin of `u_eb2`'s SRAM reads 196 ps of slew at the typical
  corner (tree report TM4 on D10, the layout of R13; 166 ps in release 1.2).
  Sign-off holds register clock pins to 150 ps and does not judge SRAM clock
  pins; the own slew check holds every pin to its Liberty limit and 1.5 ns.
- The flow's own final report on D10 (flow extraction, slow corner) gives
  the engine update path +0.802 ns and the SRAM read paths +0.725 ns at worst
  (`u_coef2`), +1.045 ns for `u_hist` (specification, section 9.6).
- A pass-through ECO round copies its database with Tcl's `file copy`,
  which keeps the source's time, so make runs that round again for every
  later target that needs the final database (about a minute each, the
  same file each time; seen in R15's own checks). It was not changed.
- The Verilator "Missed a time slot" abort when clock periods change in the
  middle of a run was not traced.
- The regroup case of the lowest member with an offset from another group is
  read from the RTL and not run.
- The leave-and-return sweep that catches the interpolator's boundary-term
  mutant stops DSD_CLK between its two GROUP writes, compares the channels
  of each pair with one another and not with the model, and runs on the
  44.1 kHz family only.
- Antenna rules at the inputs of the bond pads and of the output pads
  (bondpad_70x70, sg13g2_IOPadOut16mA, sg13g2_IOPadOut4mA) are not checked
  by the sign-off command, for want of ANTENNAGATEAREA in their LEF, as its
  note says. The own check `make check-antenna-strict` runs the kit's
  antenna deck on the merged GDS without credit for diodes that only a
  higher metal joins, the pad ring included: in run AS1 on R10's GDS it passes, with 10 markers over the kit's ratio of 200 at two points in the core (200.12) and none at the pad ring. It judges the deck's
  geometry only, and it was not compared with another antenna tool.
- The scan shift simulation of the final netlist runs without cell delays
  and does not simulate capture. Shift and capture timing rest on the shift
  mode of sign-off.
- The bit-exactness proof covers functional mode only. Scan mode, the pad
  ring, the SRAM contents and the timing of the clock gates are outside it.
- Every power and IR drop figure is an estimate at the typical corner.
- The logic-cell count (58,378 in SO25) is above the planned 31,000.
- The 843 Pad.fR markers of the kit deck's recommended pad-exit rule, which
  the sign-off command does not count, stay in the layout (`make
  pad-exit-report`). Meeting the rule would need metal across each I/O
  cell's gap between its pad stub and its body, or the bond pads placed
  about 8.5 um into the cells; neither was tried.
- Run M2 is given 18 caught control mutants in the record "Runs B2, M1, X2
  and E3: sign-off checks on the RTL" and 19 in the record of run M3. The
  first is right. It lists four survivors, two over all modules (28 of 30)
  and two in control logic (the realignment and boundary terms), which makes
  18 of 20. The realignment term's mutant was caught later by bench run
  regroup, so 19 of 20 is the figure of the CI runs on 5ab319a and b7c6177
  and of SO8, and the M2 column of the run M3 record carries that later
  figure.
- The run name B2 stands for two runs, the bench run before layout in the
  record "Runs B2, M1, X2 and E3" and the bit-exactness proof on the gated
  RTL. The documents call the second "proof run B2".
