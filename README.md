# Leyburn-DSD

Leyburn-DSD is a 16-channel asynchronous PCM-to-DSD converter in IHP SG13G2.
Four TDM input ports, each on its own bit clock, write dual-clock elastic
buffers that the 137 MHz core reads. Ratio trackers give each sync group its
resampling step, a polyphase resampler and a linear interpolator lift every
channel to the DSD rate, and two fifth-order one-bit modulator engines drive
sixteen DSD pins at 64x or 256x. SPI sets modes and groups and loads the filter
table. The chip has a pad ring, nine kit SRAMs, full scan with clock gating and
two modes, `func` and `shift`.

![Placed chip, run P4](runs/p4_placed.png)

The design is **not signed off**. It is placed (trial netlist); the clock
tree, routing, GDS and the whole sign-off run are still to come. The figures
below come from commit f275eee and the runs named beside them, recorded in
`runs/`.

## Targets and results

Each target of the specification is listed with the measured figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, func, slow corner, placed | WNS >= -0.365 ns (5% of 7.299 ns) | -0.209 ns, TNS -0.243 ns | P4 |
| Engine update path, placed | >= 0 ns | +0.677 ns | P4 |
| SRAM read paths, placed | >= 0 ns | +0.442 ns worst (u_coef3) | P4 |
| Shift mode, placed | >= 0 ns | +11.21 ns | P4 |
| Hold, fast corner, ideal clocks | >= 0 ns | -0.302 ns (SRAM input hold, repaired after the tree) | P4 |
| Output underruns, 256x, 48 kHz family, 192 kHz in | 0 | 0 | M2 |
| Load | <= 75% | 72.82% | M2 |
| Bench runs on RTL | all pass | 9 of 9, 17.3 s | M2 |
| Coverage, lines and branches | >= 90% | passes | M2 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | M2 |
| Scan shift through three chains, placed netlist | intact | 3,036/3,036/3,035 flops shift intact | S2 |
| No unknown control output after reset | 0 | 0 of 69 bits | S2 |
| Logic cells | planned 31,000 | 57,038 at INTEGRATOR_WIDTH 24 | P4 |
| Utilization at floorplan | 52% | 52%, 54% after repair | P4 |
| Core and die | square | core 1,846 um, die 2,556 um | P4 |
| Clock insertion, skew, Gray spread, IR drop, DRC, LVS | specification section 9 | not yet measured | |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, Verilator, KLayout, Python 3 with
pytest and docutils, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Tests

The test command is:

    make ci

It runs the model tests, the unit benches, `signoff lock`, `signoff run
signoff/leyburn.toml --only lock,design,bench,mutants`, the flow through
global placement with its constraint and floorplan checks, and `signoff run
--early` on the placed database. `.ci/run` installs what it uses and calls it.

## Build

`make synth`, `make floorplan`, `make pdn` and `make place` run the flow
stages into `build/flow/`; each stage reruns only when the content of its
inputs changes. `make check-demo` shows every floorplan and constraint check
failing once on a damaged input. `make check-scan` shifts a pattern through
the three scan chains of the placed netlist, and `make check-xcheck` checks
that no control output is unknown after reset; both are the project's own
scripts in `tests/scan/`.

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

Items that do not pass yet are listed in `signoff/pending`.
