#!/usr/bin/env python3
# ----------------------------------------------------------------------
# enable_groups.py  Register groups by load enable, with workload duty
# ----------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--test", default="workload")
parser.add_argument("--period", default="7.299")
parser.add_argument("--jobs", default="8")
parser.add_argument("--drop-enable", type=int, default=None,
                    help="remove one group's enable wire, to show the check failing")
args = parser.parse_args()

root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)
kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")


def fail(message):
    sys.exit(f"enable_groups: {message}")


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=root, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
    if status != 0:
        fail(f"{command[0]} exited with {status}, see {log}")
    return time.time() - started


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


# ======================================================================
# Inputs
# ======================================================================
with open(need(os.path.join(root, "design.json"))) as stream:
    design = json.load(stream)
rtl = [need(os.path.join(root, f)) for f in design["files"] if f.startswith("rtl/")]
core_rtl = [f for f in rtl if not f.endswith(("/leyburn_core.sv", "/leyburn_chip.sv"))]
if len(core_rtl) != len(rtl) - 2:
    fail("design.json does not list rtl/leyburn_core.sv and rtl/leyburn_chip.sv")

cell_lib = need(f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
macro_libs = [need(f"{kit}/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib") for name in design["macros"]]
macro_models = [need(f"{kit}/sg13g2_sram/verilog/{name}") for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v")]
cell_models = [need(os.path.join(root, "tests/unit/engine/clock_gate_cell.sv")),
               need(os.path.join(root, "flow/bench_cells.sv"))]
bench = [need(os.path.join(root, f)) for f in design["bench"]["files"]]

# ======================================================================
# Flatten and infer enables
# ======================================================================
# Memories are mapped to flops and every flop is split to one bit, so
# that bits nothing reads are dropped as in the release synthesis.
script = os.path.join(out, "flatten.ys")
with open(script, "w") as stream:
    stream.write(f"""read_liberty -lib {cell_lib}
read_liberty -lib {' '.join(macro_libs)}
read_slang --top leyburn_core {' '.join(core_rtl)} {os.path.join(root, 'rtl/leyburn_core.sv')}
hierarchy -top leyburn_core
proc
flatten
opt_expr
opt_clean
opt
wreduce
opt_clean
memory -nomap
opt_clean
opt -fast -full
memory_map
opt -full
simplemap t:$*dff*
opt_dff
opt_clean
stat
write_json {out}/core.json
write_rtlil {out}/core.il
""")
seconds = run(["yosys", "-q", "-l", f"{out}/flatten.log", script], f"{out}/flatten.out", 900)
print(f"yosys flatten and opt_dff: {seconds:.0f} s")

with open(need(f"{out}/core.json")) as stream:
    module = json.load(stream)["modules"].get("leyburn_core")
if module is None:
    fail("core.json holds no module leyburn_core")

# ======================================================================
# Net names
# ======================================================================
# A bit can carry many names after flattening. The register name is the
# deepest public one, the way the release netlist names its flops.
aliases = defaultdict(list)
for name, net in module["netnames"].items():
    offset = net.get("offset", 0)
    upto = net.get("upto", 0)
    width = len(net["bits"])
    for position, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            index = offset + (width - 1 - position if upto else position)
            aliases[bit].append((name, index, width, offset, upto, position))


def public(bit):
    names = [a for a in aliases.get(bit, []) if not a[0].startswith("$")]
    return sorted(names, key=lambda a: (-a[0].count("."), len(a[0]), a[0]))


def label(bit):
    if isinstance(bit, str):
        return f"1'b{bit}"
    names = public(bit) or aliases.get(bit)
    if not names:
        fail(f"bit {bit} has no net name")
    name, index, width = names[0][:3]
    return name if width == 1 else f"{name}[{index}]"


def rtlil_bit(bit):
    if isinstance(bit, str):
        return f"1'{bit}"
    # RTLIL selects a bit by position, so a name with an offset or a
    # reversed range is not used.
    choices = [a for a in public(bit) + [a for a in aliases.get(bit, []) if a[0].startswith("$")]
               if a[3] == 0 and not a[4]]
    if not choices:
        fail(f"bit {bit} has no plain net name")
    name, index, width, offset, upto, position = choices[0]
    escaped = name if name.startswith("$") else "\\" + name
    return escaped if width == 1 else f"{escaped} [{position}]"


drivers = {}
for name, cell in module["cells"].items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][port]:
                drivers[bit] = (name, cell, port)

# ======================================================================
# Clock roots
# ======================================================================
port_clock = {"core_clk": "CORE_CLK", "tdm0_bclk": "BCLK0", "tdm1_bclk": "BCLK1",
              "tdm2_bclk": "BCLK2", "tdm3_bclk": "BCLK3", "dsd_clk": "DSD_CLK"}
port_bits = {module["ports"][p]["bits"][0]: p for p in port_clock}


def clock_root(bit):
    """Clock name, root bit, and the gate cell when the bit is a gated clock."""
    gate = None
    for _ in range(4):
        if bit in port_bits:
            return port_clock[port_bits[bit]], bit, gate
        driver = drivers.get(bit)
        if driver is None:
            break
        name, cell, port = driver
        if cell["type"] == "sg13g2_mux2_2":
            bit = cell["connections"]["A0"][0]
        elif cell["type"] == "sg13g2_slgcp_1" and gate is None:
            gate = name
            bit = cell["connections"]["CLK"][0]
        else:
            break
    fail(f"clock {label(bit)} does not lead to a clock port")


# ======================================================================
# Groups
# ======================================================================
flop = re.compile(r"^\$_(S?DFFE?|DFF)_([PN])([PN01]*)_$")
groups = {}
for name, cell in module["cells"].items():
    kind = cell["type"]
    if "DFF" not in kind and "dff" not in kind and "DLATCH" not in kind and "dlatch" not in kind:
        continue
    match = flop.match(kind)
    if not match:
        fail(f"{name}: flop type {kind} is not handled")
    if match.group(2) != "P":
        fail(f"{name}: {kind} is clocked on the falling edge")
    connections = cell["connections"]
    clock, root_bit, gate = clock_root(connections["C"][0])
    enable_polarity = kind[-2] if "E" in match.group(1) else None
    if gate is not None:
        gate_cell = module["cells"][gate]["connections"]
        key = ("gate", gate)
        enable_bit, polarity, sample_bit = gate_cell["GATE"][0], "P", root_bit
    elif enable_polarity is not None:
        key = ("enable", clock, connections["E"][0], enable_polarity)
        enable_bit, polarity, sample_bit = connections["E"][0], enable_polarity, root_bit
    else:
        key = ("always", clock)
        enable_bit, polarity, sample_bit = "1", "P", root_bit
    group = groups.setdefault(key, {
        "clock": clock, "clock_bit": sample_bit, "enable_bit": enable_bit, "polarity": polarity,
        "gate": gate, "flops": 0, "registers": {}, "bits": [], "sync_clear": False,
        "async_reset": False})
    group["flops"] += 1
    bit = connections["Q"][0]
    names = public(bit)
    if not names:
        fail(f"{name}: flop output has no public name")
    register, index, width = names[0][:3]
    group["registers"].setdefault(register, []).append(index if width > 1 else None)
    group["bits"].append([label(bit)] + sorted({n if w == 1 else f"{n}[{i}]" for n, i, w, *_ in names}))
    if "R" in connections:
        group["sync_clear" if kind.startswith("$_SDFF") else "async_reset"] = True

total = sum(g["flops"] for g in groups.values())
print(f"flops {total} in {len(groups)} groups")



def span(name, indices):
    if indices == [None]:
        return name
    low, high = min(indices), max(indices)
    if len(indices) == high - low + 1:
        return f"{name}[{high}:{low}]" if high > low else f"{name}[{low}]"
    return f"{name}({len(indices)} bits)"


for group in groups.values():
    group["register_text"] = " ".join(span(name, sorted(indices, key=lambda i: -1 if i is None else i))
                                      for name, indices in sorted(group["registers"].items()))

ordered = sorted(groups.values(), key=lambda g: (-g["flops"], g["clock"], label(g["enable_bit"])))
for number, group in enumerate(ordered):
    group["number"] = number
    if group["gate"]:
        group["enable"] = label(group["enable_bit"]) + " (clock gate)"
    elif group["enable_bit"] == "1":
        group["enable"] = "(every cycle)"
    else:
        group["enable"] = ("!" if group["polarity"] == "N" else "") + label(group["enable_bit"])

# ======================================================================
# Named enable and clock wires
# ======================================================================
with open(need(f"{out}/core.il")) as stream:
    rtlil = stream.read()
header = re.search(r"^module \\leyburn_core$", rtlil, re.M)
end = rtlil.find("\nend\n", header.end() if header else 0)
if header is None or end < 0:
    fail("core.il: module leyburn_core not found")
clocks = sorted({(g["clock"], g["clock_bit"]) for g in ordered})
taps = []
for group in ordered:
    if group["enable_bit"] == "1":
        continue
    if args.drop_enable == group["number"]:
        continue
    taps.append(f"  wire \\measure_enable_{group['number']}\n"
                f"  connect \\measure_enable_{group['number']} {rtlil_bit(group['enable_bit'])}\n")
for clock, bit in clocks:
    taps.append(f"  wire \\measure_clock_{clock}\n  connect \\measure_clock_{clock} {rtlil_bit(bit)}\n")
with open(f"{out}/core_tapped.il", "w") as stream:
    stream.write(rtlil[:end + 1] + "".join(taps) + rtlil[end + 1:])

script = os.path.join(out, "write.ys")
with open(script, "w") as stream:
    stream.write(f"""read_liberty -lib {cell_lib}
read_liberty -lib {' '.join(macro_libs)}
read_rtlil {out}/core_tapped.il
bmuxmap
demuxmap
bwmuxmap
write_verilog -noattr {out}/core_flat.v
""")
run(["yosys", "-q", "-l", f"{out}/write.log", script], f"{out}/write.out", 600)

# ======================================================================
# Counters
# ======================================================================
# Windows: 0 the whole run, 1 while rst_n is high, 2 the bench's load
# window, whose bounds come from the RTL run's FIGURE lines.
with open(need(f"{out}/core_flat.v")) as stream:
    flat = stream.read()
for group in ordered:
    if group["enable_bit"] == "1":
        continue
    if not re.search(rf"\bwire\s+measure_enable_{group['number']}\s*;", flat):
        fail(f"group {group['number']} ({group['enable']}): enable wire "
             f"measure_enable_{group['number']} missing from core_flat.v")
for clock, _ in clocks:
    if not re.search(rf"\bwire\s+measure_clock_{clock}\s*;", flat):
        fail(f"clock wire measure_clock_{clock} missing from core_flat.v")

lines = ["  real measure_from_ns = 0.0;",
         "  real measure_to_ns = 0.0;",
         "  initial begin",
         "    void'($value$plusargs(\"measure_from_ns=%f\", measure_from_ns));",
         "    void'($value$plusargs(\"measure_to_ns=%f\", measure_to_ns));",
         "  end",
         ""]
for clock, _ in clocks:
    members = [g for g in ordered if g["clock"] == clock and g["enable_bit"] != "1"]
    lines.append(f"  longint unsigned measure_cycles_{clock} [3];")
    for group in members:
        lines.append(f"  longint unsigned measure_loads_{group['number']} [3];")
    lines.append(f"  always @(posedge measure_clock_{clock}) begin")
    lines.append("    for (int window = 0; window < 3; window++) begin")
    lines.append("      if (window == 0 || (window == 1 && rst_n) ||")
    lines.append("          (window == 2 && $realtime >= measure_from_ns && $realtime < measure_to_ns)) begin")
    lines.append(f"        measure_cycles_{clock}[window]++;")
    for group in members:
        test = "!" if group["polarity"] == "N" else ""
        lines.append(f"        if ({test}measure_enable_{group['number']}) "
                     f"measure_loads_{group['number']}[window]++;")
    lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
lines.append("  final begin")
for clock, _ in clocks:
    lines.append(f"    $display(\"MEASURE clock {clock} %0d %0d %0d\", measure_cycles_{clock}[0], "
                 f"measure_cycles_{clock}[1], measure_cycles_{clock}[2]);")
for group in ordered:
    if group["enable_bit"] != "1":
        number = group["number"]
        lines.append(f"    $display(\"MEASURE group {number} %0d %0d %0d\", measure_loads_{number}[0], "
                     f"measure_loads_{number}[1], measure_loads_{number}[2]);")
lines.append("  end")
tail = flat.rfind("endmodule")
if tail < 0 or "module leyburn_core(" not in flat:
    fail("core_flat.v: module leyburn_core not found")
with open(f"{out}/leyburn_core_measured.sv", "w") as stream:
    stream.write(flat[:tail] + "\n".join(lines) + "\n" + flat[tail:])

# ======================================================================
# Benches
# ======================================================================
# The same options as the sign-off bench. The RTL bench runs first, both
# for its load window and as the reference for the flattened core.
options = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
           "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe", "--top-module", "leyburn_tb",
           "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "-j", args.jobs,
           "--build", "-CFLAGS", "-O1", f"-I{root}/tb", f"-I{root}/rtl"]


def build_and_run(name, sources, extra):
    folder = os.path.join(out, name)
    os.makedirs(f"{folder}/obj", exist_ok=True)
    compile_seconds = run(["verilator", *options, "--Mdir", f"{folder}/obj", *sources],
                          f"{out}/{name}_build.log", 3600)
    log = f"{out}/{name}_{args.test}.log"
    run_seconds = run([f"{folder}/obj/bench", "+verilator+seed+1", f"+test={args.test}",
                       f"+period_ns={args.period}", *extra], log, 600)
    with open(log) as stream:
        text = stream.read()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH PASS" not in lines or "BENCH FAIL" in text or "%Error" in text:
        fail(f"{name} bench did not pass, see {log}")
    print(f"{name} bench: BENCH PASS (build {compile_seconds:.0f} s, run {run_seconds:.1f} s)")
    return text


reference = build_and_run("rtl", macro_models + cell_models + rtl + bench, [])
figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", reference, re.M))
if "load_window_start_ns" not in figures or "load_window_end_ns" not in figures:
    fail("the RTL run printed no load window")
window = (float(figures["load_window_start_ns"]), float(figures["load_window_end_ns"]))

measured = build_and_run("flat", macro_models + cell_models + core_rtl +
                         [f"{out}/leyburn_core_measured.sv", os.path.join(root, "rtl/leyburn_chip.sv")] + bench,
                         [f"+measure_from_ns={window[0]}", f"+measure_to_ns={window[1]}"])


# The bench's own figures and findings must agree line for line.
def findings(text):
    return [line for line in text.splitlines()
            if re.match(r"^(FIGURE |\[\d+\] |BENCH )", line)]


if findings(reference) != findings(measured):
    fail("the flattened core's bench lines differ from the RTL run's")

# ======================================================================
# Duties
# ======================================================================
cycles = {}
loads = {}
for kind, name, *counts in re.findall(r"^MEASURE (clock|group) (\S+) (\d+) (\d+) (\d+)$", measured, re.M):
    (cycles if kind == "clock" else loads)[name] = [int(c) for c in counts]
for clock, _ in clocks:
    if clock not in cycles or min(cycles[clock]) == 0:
        fail(f"no cycles counted on {clock}")
for group in ordered:
    if group["enable_bit"] == "1":
        group["loads"] = list(cycles[group["clock"]])
    else:
        if str(group["number"]) not in loads:
            fail(f"group {group['number']} printed no count")
        group["loads"] = loads[str(group["number"])]
    group["duty"] = [l / c for l, c in zip(group["loads"], cycles[group["clock"]])]
    group["idle"] = group["flops"] * (1 - group["duty"][1])
    group["idle_core"] = group["idle"] * cycles[group["clock"]][1] / cycles["CORE_CLK"][1]

# ======================================================================
# Tables
# ======================================================================
summary = {"flops": total, "groups": len(ordered), "cycles": cycles,
           "load_window_ns": window, "test": args.test,
           "groups_list": [{k: v for k, v in g.items()
                            if k not in ("enable_bit", "clock_bit", "registers", "bits")} for g in ordered]}
with open(f"{out}/groups.json", "w") as stream:
    json.dump(summary, stream, indent=1)

# One row per flop bit with every public name it carries, for matching
# the release netlist's instance names.
with open(f"{out}/flops.tsv", "w") as stream:
    for g in ordered:
        for names in g["bits"]:
            stream.write(f"{g['number']}\t" + "\t".join(names) + "\n")

with open(f"{out}/groups.tsv", "w") as stream:
    stream.write("group\tclock\tflops\tenable\tsync_clear\tduty_run\tduty_after_reset\tduty_load_window"
                 "\tidle_flops\tidle_core\tregisters\n")
    for g in ordered:
        registers = g["register_text"]
        stream.write(f"{g['number']}\t{g['clock']}\t{g['flops']}\t{g['enable']}\t"
                     f"{'yes' if g['sync_clear'] else 'no'}\t{g['duty'][0]:.5f}\t{g['duty'][1]:.5f}\t"
                     f"{g['duty'][2]:.5f}\t{g['idle']:.1f}\t{g['idle_core']:.1f}\t{registers}\n")

with open(f"{out}/duties.txt", "w") as stream:
    stream.write("Generated by flow/enable_groups.py (make power-groups)\n")
    stream.write(f"Register groups of leyburn_core by load enable: {total} flops in {len(ordered)} groups\n")
    stream.write(f"Workload run +test={args.test} +period_ns={args.period} on the flattened core "
                 "(bench passed, bench lines equal to the RTL run's)\n\n")
    stream.write(f"{'clock':<9}{'run':>9}{'reset':>9}{'window':>9}   clock edges counted\n")
    for clock, _ in clocks:
        stream.write(f"{clock:<9}{cycles[clock][0]:>9}{cycles[clock][1]:>9}{cycles[clock][2]:>9}\n")
    stream.write(f"\nrun = whole run, reset = edges with rst_n high, window = the bench's load window "
                 f"({window[0]:.0f} to {window[1]:.0f} ns).\n")
    stream.write("duty = enable true at the group's own clock edge, after reset; duty_win in the load window.\n")
    stream.write("idle = flops x (1 - duty). idle_core scales idle by the clock's edge rate relative to CORE_CLK.\n")
    stream.write("Engine banks (clock gate) give the duty of gate_enable at CORE_CLK.\n\n")
    stream.write(f"{'group':>5} {'clock':<9}{'flops':>6}{'duty':>9}{'duty_win':>9}{'idle':>8}{'idle_core':>10} "
                 f"{'sclr':<5} {'enable':<48} registers\n")
    for g in sorted(ordered, key=lambda g: (-g["idle"], g["number"])):
        if g["flops"] < 8:
            continue
        registers = g["register_text"]
        stream.write(f"{g['number']:>5} {g['clock']:<9}{g['flops']:>6}{g['duty'][1]:>9.4f}{g['duty'][2]:>9.4f}"
                     f"{g['idle']:>8.1f}{g['idle_core']:>10.1f} {'yes' if g['sync_clear'] else 'no':<5} "
                     f"{g['enable']:<48} {registers}\n")
    small = [g for g in ordered if g["flops"] < 8]
    stream.write(f"\n{len(small)} groups of fewer than 8 flops hold {sum(g['flops'] for g in small)} flops "
                 f"(idle {sum(g['idle'] for g in small):.1f}). Every group is in groups.tsv.\n")
print(f"wrote {out}/duties.txt and {out}/groups.tsv")
