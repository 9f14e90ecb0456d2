<!-- ====================================================================
     README.md  Scan shift and reset X checks on the placed netlist
     ==================================================================== -->

# Scan and Reset Netlist Checks

## 1 Design

Two checks run on the placed netlist `build/flow/place.v` in Icarus with the
kit's cell, pad and SRAM models. Sign-off traces neither the scan chains nor the
four-state reset behaviour, so these checks cover both.

The shift check traces every chain back from `scan_out[k]` through buffers,
inverters, scan flops and lockup latches to `scan_in[k]`. It compares the
traced lengths with the stitch step's own report (FLW-0033 in
`build/flow/logs/global_place.log`). It then shifts a random stream through all
three chains at once in shift mode and compares `scan_out` with the stream
delayed by the stitched length.

The reset check runs func mode with every clock toggling, asserts `rst_n` for
500 ns and releases it. It samples the top outputs and a listed set of control
registers at the end of reset and 2 us after release.

## 2 Commands

Each command takes a netlist path (default `build/flow/place.v`), prints a
one-line verdict and exits non-zero on failure. The commands are listed below.

| Command                      | Checks                                    | Run time |
|------------------------------|-------------------------------------------|----------|
| `tests/scan/run_shift.sh`    | Chain trace, shift of all three chains    | 6 min    |
| `tests/scan/run_xcheck.sh`   | No X on outputs and control bits in reset | 16 s     |

Builds go to `/var/cache/leyburn/scansim` (set `SCANSIM_BUILD` to move them).
A simulation that runs past `SIM_TIMEOUT` seconds (1200 by default) fails.

## 3 Shift check

### 3.1 Conditions

The bench holds `test_mode`, `scan_en` and `rst_n` at 1 and toggles `core_clk`
at the 40 ns shift period. The BCLK and DSD pins are held low, because the clock
muxes select `core_clk` in test.

### 3.2 Patterns

The stream is the stitched length plus one more chain length of random bits.
Once a chain is full, each soft reset request (PORT_RST[3:0], OUT_RST and DP_RST
of SOFT_RESET) holds 1 for eight edges, and it toggles with the random data for
the rest of the shift.

### 3.3 Pass conditions

The check passes only if every condition below holds.

| Condition                                                                     |
|-------------------------------------------------------------------------------|
| Every scan flop lies on exactly one chain, and every SCE comes from `scan_en` |
| Every lockup latch has RESET_B tied high                                      |
| The traced length of each chain equals the stitched length                    |
| `scan_out[k]` equals the stream delayed by the stitched length, on every bit  |
| All six soft reset requests read 1 together on at least eight edges           |
| No flop sees RESET_B low or unknown at any edge of the shift                  |

## 4 Reset check

The watched registers are listed by pattern in `xcheck_registers.txt`, and each
pattern must match at least one flop. They are listed below.

| Group                         | Registers                                         | Bits |
|-------------------------------|---------------------------------------------------|------|
| Reset synchronizer outputs    | `chain[1]` of all thirteen `reset_sync` instances | 13   |
| Register file CONTROL         | `run`, `dsd_mode`                                 | 2    |
| Register file SOFT_RESET      | `port_reset[3:0]`, `output_reset`, `datapath_reset` | 6  |
| Output buffer pointers        | Binary and Gray pointers, both synchronizer outputs | 28 |

The top outputs `dsd_data[15:0]`, `spi_miso` and `scan_out[2:0]` are checked
as well, 69 bits in all. SPI is idle (`spi_cs_n` high) and the TDM data pins are
held low.

## 5 Simulation notes

The kit models give Q no delay, so a flop behind a clock gate or a clock mux
would sample its neighbour's new value. The netlist copy therefore uses the
wrappers in `cells.v`, which delay Q by 0.1 ns and count clears during shift.

`stitch.tcl` names each lockup latch and its tie cell after their own nets.
That is illegal Verilog and Icarus refuses it, so `sim_netlist.py` renames the
sixteen instances in the copy.

## 6 Self-test

`break_netlist.py` writes damaged copies of a netlist. Each copy below must fail
its check.

| Copy         | Damage                                                         | Check  |
|--------------|----------------------------------------------------------------|--------|
| `swap`       | SCD of two neighbouring chain 1 flops exchanged                | shift  |
| `cut`        | SCD of one chain 1 flop tied low                               | shift  |
| `soft_reset` | RESET_B of one chain 2 flop driven by the inverted PORT_RST[3] | shift  |
| `reset_tie`  | RESET_B of the `run` flop tied high                            | reset  |

## 7 Limits

The simulation has no cell delays, so it cannot show hold races in shift or
whether a lockup latch is needed. The trace does not check that the lockup
latches stand exactly where the launching clock changes. Shift timing rests on
STA in the shift mode. Capture is not simulated.

The reset check samples twice with SPI idle and the TDM ports silent, so an X
that only a register write or live audio exposes is not covered.
