<!-- ====================================================================
     README.md  Bit-exactness proof against release 1.0.1
     ==================================================================== -->

# Bit-Exactness Proof Against Release 1.0.1

## 1 Design

The proof shows that the current `leyburn_core` is bit-exact with the
`leyburn_core` of release 1.0.1 (commit 161249b) in functional mode, outside
the parts that release 1.3 changes on purpose. Those parts are cut in both
cores (3.6). Every other register of one core must have a register of the
same name, width, clock and reset in the other, and Yosys must prove every
such pair and every core output equal in every cycle after reset. The
sign-off equivalence check compares each RTL with its own netlists only, so
this is the one check that ties a new release to the function of the old one.

Release 1.3 mends the input scheduler and the way the round controller of
the resampler stops a group. The scheduler instance is therefore a box, and
the group registers of the round controller are cut points. Both are free in
the proof, so it says nothing about their function. It shows that the rest
of the core reacts to their outputs as release 1.0.1 does, and that it
drives the scheduler pins alike.

The 1.0.1 RTL is taken from `reference_1_0_1.tar.gz`, the `rtl/` folder of
161249b. When the commit is in the clone, the script first compares the
archive with `git archive 161249b rtl` and fails on any difference. A clone
without that history uses the archive as committed.

## 2 Commands

Each command prints a summary and ends with one verdict line. The commands are
listed below.

| Command                                   | Runs                                          | Verdict line      |
|-------------------------------------------|-----------------------------------------------|-------------------|
| `make bitexact`                           | `prove.sh` on `rtl/`, log in `build/bitexact/prove.log` | `BITEXACT PASS` or `BITEXACT FAIL` |
| `make bitexact-plants`                    | `plants.sh`, every planted fault side by side | `PLANTS PASS` or `PLANTS FAIL` |
| `tests/bitexact/prove.sh --plant NAME`    | the proof on a copy of `rtl/` with one plant  | `BITEXACT FAIL` expected |
| `make bitexact-reference`                 | rewrites the archive from git                 | none              |

Work folders go to `build/bitexact/` (set `BITEXACT_BUILD` to move them). Each
Yosys step that runs past `BITEXACT_TIMEOUT` seconds (1200 by default) fails
the proof. `plants.sh` starts every plant at once unless `BITEXACT_JOBS` caps
the number of runs side by side. `make ci` runs the proof, and
`make signoff` runs the proof and the plants.

The run times and counts are given in the table below. Run B2 proved the
whole core of release 1.1 before the cuts existed, with the nine plants side
by side. The other rows ran `prove.sh` and `plants.sh` with the cut list of
3.6 and `BITEXACT_JOBS=2`, on the RTL of release 1.2 (c99e2fc) and on the
release 1.3 RTL at 372111c.

| RTL                          | Proof                                            | Plants                         |
|------------------------------|--------------------------------------------------|--------------------------------|
| Release 1.1, run B2, no cuts | PASS, 105 s, 884 registers, 19,500 points        | PASS, 433 s, 9 plants          |
| Release 1.2 (c99e2fc), cuts  | PASS, 148 s, 754 registers, 16,993 points        | PASS, 1,442 s, 11 plants       |
| Release 1.3 (372111c), cuts  | PASS, 187 s, 754 registers, 16,993 points        | PASS, 1,316 s, 11 plants       |

## 3 Proof model

### 3.1 Elaboration

Both cores are read with `read_slang --top leyburn_core` from the files of
`design.json` (the archive's `rtl/*.sv` for 1.0.1), without `leyburn_chip.sv`.
Both are read with `--no-implicit-memories`, so an unpacked array stays a
vector of flops named after its variable, as a packed one is (the output
buffer words are unpacked in 1.0.1 and packed in 1.1). The module of every
box in the cut list is passed as `--blackboxed-module`, so its instances
stay cells with pins and nothing inside them is read. `read.ys` then runs
`proc`, `flatten`, `chformal -remove`, `memory` and `opt_clean`, and writes
JSON. The kit cells are
modelled by `cells.sv` as follows.

| Cell                               | Model in the proof                               |
|------------------------------------|--------------------------------------------------|
| `sg13g2_mux2_2`                    | `X = S ? A1 : A0`                                |
| `sg13g2_dlygate4sd3_1`             | `X = A`                                          |
| `sg13g2_slgcp_1`                   | box, turned into flop enables (3.2)              |
| `RM_IHPSG13_1P_256x48_c2_bm_bist`  | cut point (3.3)                                  |
| `RM_IHPSG13_2P_256x32_c2_bm_bist`  | cut point (3.3)                                  |

### 3.2 Clock gates and functional mode

`proof_model.py` ties `scan_en` to 0 at every cell input. For each
`sg13g2_slgcp_1` it takes the flops clocked by GCLK, moves them to the gate's
CLK and gives them GATE or SCE as clock enable, ANDed with any enable they
already have. This is the cell's function for rising-edge flops, because the
latch holds GATE or SCE from the low phase of CLK. The same step runs on both
cores, so the 16 engine bank gates of 1.0.1 are modelled alike. `test_mode` is
left free.

The model fails, and the proof with it, if a GCLK reaches anything but the
clock pin of a rising-edge flop (a falling-edge flop, a second gate, a macro
or a port).

### 3.3 SRAM cut points

Every SRAM macro is removed. Its output pins become core inputs named
`<instance>.<pin>`, shared by both cores, and its input pins become core
outputs of the same form, compared like any output. The proof therefore shows
every SRAM pin driven identically, and says nothing about the macro contents.
The two cores must hold the same macro instances. A box of the cut list is
cut in the same way (3.6).

### 3.4 Register match

A register is named after the variable its flop drives (for example
`u_tracker0.step_measured` or `u_engine0.g_bank[3].state_register[2]`), and
each of its bits is compared with the bit of the same name in the other core.
Clock and reset nets correspond when they share a net name. The items below
must agree, and a register on one side only is listed and fails the proof.
Registers inside a box and cut registers are left out of the match (3.6).

| Item                        | Compared                                         |
|-----------------------------|--------------------------------------------------|
| Name and width              | set of bit indices under each register name      |
| Clock                       | net (after 3.2) and edge                         |
| Asynchronous reset or load  | net, polarity and value of every bit             |

### 3.5 Equivalence

`prove.ys` runs `async2sync`, `dffunmap`, then `equiv_make` with 1.0.1 as
gold and the current core as gate. Only register outputs, their clock and reset
nets and the ports are matched by name, because other wires can change name or
meaning between releases. `equiv_simple` and `equiv_induct` prove the
`$equiv` cells, and `equiv_status -assert` closes the run. The script passes
only if every condition below holds.

| Condition                                                                   |
|-----------------------------------------------------------------------------|
| The archive equals `rtl/` of 161249b, or the commit is not in the clone     |
| Both cores elaborate and the proof model builds                             |
| The cut list reads cleanly and every box is found in both cores (3.6)       |
| Both boxes have the same pins, but for inputs tied by the model (3.6)       |
| Every register corresponds by name, width, clock and reset (3.4)            |
| `equiv_status` reports every `$equiv` cell proven, and at least one exists  |
| Yosys exits 0 within the time limit                                         |

### 3.6 Cut points of release 1.3

The cut list is `cuts.txt`, one entry a line with its reason. It holds two
kinds of entry, which are applied alike to both cores.

| Kind       | Entry                              | Model in the proof                                 |
|------------|------------------------------------|----------------------------------------------------|
| `box`      | instance and module                | the module is read as a black box, its output pins become shared core inputs named `<instance>.<pin>`, and its input pins become compared core outputs |
| `register` | flattened register name            | its flops are removed and their outputs become one shared core input named after the register |

The list is given below. The scheduler holds 125 registers (885 flop bits)
in release 1.2, none of which is compared.

| Entry                         | Reason                                                       |
|-------------------------------|--------------------------------------------------------------|
| `u_scheduler` (`input_scheduler`) | admission, pairing, start frame and pull classification change in 1.3 |
| `u_resampler.group_running`   | falls with `group_ready` in 1.3, not only at a round start   |
| `u_resampler.group_stopped`   | new in 1.3, retires a stopped group at the next round start  |
| `u_resampler.group_active`    | retired through `group_stopped` in 1.3                       |
| `u_resampler.group_pending`   | retired through `group_stopped` in 1.3                       |
| `u_resampler.group_pulled`    | retired through `group_stopped` in 1.3                       |
| `u_resampler.group_starting`  | retired through `group_stopped` in 1.3                       |

A cut register is free and equal in both cores in every cycle, and its
next-state function, clock and reset are not compared. A cut register in one
core only gets an unread input of the same width in the other, and one in
neither core is listed as `none` and cuts nothing. A cut register of
different widths fails. Every instance of a boxed module must be listed, and
a box pin in one core only fails, except an input that the model ties to a
constant. `scan_en` of the scheduler is such an input, because release 1.0.1
has no scheduler clock gates. The script prints each cut as follows.

```
cut box u_scheduler  input scan_en in current only, tied, not compared
cut box u_scheduler (input_scheduler)  pins compared 10 (162 bits)  pins shared 14 (561 bits)
cut register u_resampler.group_stopped  1.0.1 none  current 4 bits
```

## 4 Planted faults

Each plant is a patch in `plants/` against the current `rtl/`. It is applied
without fuzz, and a plant that no longer applies fails with a request to
rewrite it. `plants.sh` counts a fault as caught only when the log holds an
unproven register or a register mismatch. The plants are listed below.

| Plant                 | Change                                                                 | Expected |
|-----------------------|------------------------------------------------------------------------|----------|
| `gate_renamed`        | `u_frac_gate` of the resampler renamed, no register touched            | PASS     |
| `step_enable_high`    | tracker divider gate enable tied high (`step_measured` and the divider) | FAIL    |
| `clear_missed`        | tracker window gate enable without `reference_changed`                 | FAIL     |
| `hold_removed`        | `trim` loaded on every opening of the register-file gate               | FAIL     |
| `scan_tied_high`      | test enable of the resampler phase gate tied high                      | FAIL     |
| `engine_enable_high`  | engine bank gate enable tied high                                      | FAIL     |
| `word_enable_shifted` | each output buffer word gated by the next word's enable                | FAIL     |
| `renamed_register`    | `step_corrected` renamed `step_final`                                  | FAIL     |
| `reset_value`         | `step_measured` reset to 32'h8000_0000                                 | FAIL     |
| `pull_start_widened`  | resampler `pull_start` loaded from `group_pulled`                      | FAIL     |
| `box_input_tied`      | scheduler pin `overflow_event` tied to 0 in `leyburn_core`             | FAIL     |

No plant of release 1.2 lies inside a cut, so all nine are kept unchanged.
`pull_start_widened` changes a register that reads the cut registers and
feeds the box. `box_input_tied` touches no register, and `overflow_event`
still reaches the register file, so only the compared box pin catches it.

The first nine patches are written against the gated RTL of release 1.1 and
the last two against release 1.2. A change to those lines makes a plant fail
to apply, and it must then be rewritten.

## 5 Limits

The proof does not cover the items below.

| Item                     | Reason                                                           |
|--------------------------|------------------------------------------------------------------|
| Input scheduler          | boxed (3.6), so its outputs are free and its registers are not compared |
| Round controller groups  | the six group registers of 3.6 are cut points, so their next-state functions are not compared |
| Scan mode                | `scan_en` is tied to 0, and the chains are stitched by the flow  |
| Chip level               | `leyburn_chip` (pad ring) is not read                            |
| SRAM contents            | the macros are cut points (3.3)                                  |
| RTL assertions           | removed by `chformal -remove`                                    |
| Clock gate timing        | GATE is taken as stable around the rising edge of CLK (the cell's setup and hold) |
| State before reset       | registers are compared from equal reset values                   |
| Registers without reader | removed by `opt_clean` on both sides before the match           |
| Elaboration              | both cores pass through the same read_slang, so a fault of the frontend common to both would not show |
