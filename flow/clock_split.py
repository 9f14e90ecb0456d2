#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_split.py  Clock group power split into cells, wires and sinks
# ----------------------------------------------------------------------
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--split", required=True, help="folder with clock_nets.tsv and clock_cells.tsv")
parser.add_argument("--signoff", required=True)
parser.add_argument("--voltage", type=float, default=1.2)
parser.add_argument("--tolerance", type=float, default=0.03)
args = parser.parse_args()


def fail(message):
    sys.exit(f"clock_split: {message}")


def table(path, header):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or not set(header) <= set(reader.fieldnames):
            fail(f"{path}: unexpected header")
        rows = list(reader)
    if not rows:
        fail(f"{path}: no rows")
    return rows


sinks = ["flop", "latch", "macro", "gate", "tree", "other"]
nets = table(f"{args.split}/clock_nets.tsv",
             ["net", "driver", "clock", "side", "density", "wire_f", "pin_f"] + [f"{s}_f" for s in sinks] + sinks)
cells = table(f"{args.split}/clock_cells.tsv",
              ["instance", "cell", "clock", "side", "internal_w", "switching_w", "leakage_w", "total_w"])
if any(c["clock"] == "none" for c in cells):
    fail("a clock group cell lies on no walked tree")

# Sign-off's clock group from its own table, pads left out
clock_marked = set()
with open(f"{args.signoff}/power/clocks.log") as stream:
    for line in stream:
        if line.startswith("GROUP clock "):
            clock_marked.add(line.split()[2])
reference = 0.0
with open(f"{args.signoff}/power/instances.tsv") as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        if row["instance"] in clock_marked and not row["cell"].startswith("sg13g2_IOPad"):
            reference += float(row["total_w"])
if reference <= 0:
    fail("no clock group power in instances.tsv")

# ======================================================================
# Per net
# ======================================================================
# A pad drives the first net of each tree; that switching belongs to
# the pad group, and is shown apart.
volts = args.voltage
kind = {c["instance"]: c["cell"] for c in cells}
drivers = set()
parts = defaultdict(float)
pad_nets = defaultdict(float)
for net in nets:
    density = float(net["density"])
    wire = float(net["wire_f"])
    pins = float(net["pin_f"])
    by_sink = sum(float(net[f"{s}_f"]) for s in sinks)
    # Liberty's pin capacitance and the timer's net pin load differ by
    # under a per cent (rise against fall), so the sinks are scaled to it.
    if abs(by_sink - pins) > 0.02 * max(pins, 1e-18) + 1e-19:
        fail(f"{net['net']}: sink capacitances {by_sink:.4e} F do not add up to {pins:.4e} F")
    factor = pins / by_sink if by_sink > 0 else 0.0
    if net["driver"] == "":
        continue
    drivers.add(net["driver"])
    scale = 0.5 * volts * volts * density
    where = (net["clock"], net["side"])
    if kind.get(net["driver"], "").startswith("sg13g2_IOPad"):
        pad_nets[net["clock"]] += scale * (wire + pins)
        continue
    if net["driver"] not in kind:
        fail(f"{net['net']} is driven by {net['driver']}, which is no clock group cell")
    parts[where + ("wire",)] += scale * wire
    for sink in sinks:
        parts[where + (sink,)] += scale * factor * float(net[f"{sink}_f"])
    parts[where + ("nets",)] += 1
    for sink in sinks:
        parts[where + ("count " + sink,)] += int(net[sink])

# ======================================================================
# Per cell
# ======================================================================
def role(cell, instance):
    if cell.startswith("sg13g2_IOPad"):
        return "pad"
    if cell.startswith("sg13g2_slgcp"):
        return "gate"
    if cell.startswith("sg13g2_mux2"):
        return "mux"
    if instance not in drivers:
        return "dummy load"
    if re.match(r"sg13g2_inv", cell):
        return "inverter"
    if re.match(r"sg13g2_buf", cell):
        return "buffer"
    return "other"


roles = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
sizes = defaultdict(lambda: [0, 0.0])
switching_sta = 0.0
for cell in cells:
    name = role(cell["cell"], cell["instance"])
    where = (cell["clock"], cell["side"])
    if name == "pad":
        continue
    internal = float(cell["internal_w"])
    leakage = float(cell["leakage_w"])
    parts[where + ("internal",)] += internal
    parts[where + ("leakage",)] += leakage
    parts[where + ("cells",)] += 1
    entry = roles[name]
    entry[0] += 1
    entry[1] += internal
    entry[2] += float(cell["switching_w"])
    entry[3] += float(cell["total_w"])
    sizes[(name, cell["cell"])][0] += 1
    sizes[(name, cell["cell"])][1] += float(cell["total_w"])
    switching_sta += float(cell["switching_w"])

# ======================================================================
# Checks
# ======================================================================
keys = sorted({k[:2] for k in parts})
switching = sum(parts[k + (p,)] for k in keys for p in ["wire"] + sinks)
internal = sum(parts[k + ("internal",)] for k in keys)
leakage = sum(parts[k + ("leakage",)] for k in keys)
split_total = internal + switching + leakage
if abs(switching - switching_sta) > args.tolerance * switching_sta:
    fail(f"0.5 C V^2 density gives {switching * 1e3:.3f} mW, the timer's cell switching {switching_sta * 1e3:.3f} mW")
if abs(split_total - reference) > args.tolerance * reference:
    fail(f"the parts sum to {split_total * 1e3:.3f} mW, the clock group of instances.tsv is {reference * 1e3:.3f} mW")

# ======================================================================
# Tables
# ======================================================================
columns = ["cells", "internal", "wire", "flop", "macro", "gate", "latch", "tree", "other", "leakage"]
lines = [f"Generated by flow/clock_split.py from {args.split} and {args.signoff}", "",
         "Clock group by clock and side of the clock gates (mW):", "",
         f"{'clock':<10}{'side':<7}" + "".join(f"{c:>9}" for c in columns) + f"{'total':>9}"]
sums = defaultdict(float)
for key in keys:
    values = [parts[key + (c,)] for c in columns]
    total = sum(values[1:])
    for column, value in zip(columns, values):
        sums[column] += value
    sums["total"] += total
    lines.append(f"{key[0]:<10}{key[1]:<7}{int(values[0]):>9}" + "".join(f"{v * 1e3:>9.3f}" for v in values[1:])
                 + f"{total * 1e3:>9.3f}")
lines.append(f"{'all':<17}{int(sums['cells']):>9}" + "".join(f"{sums[c] * 1e3:>9.3f}" for c in columns[1:])
             + f"{sums['total'] * 1e3:>9.3f}")
lines += ["", "Columns: internal is the tree cells' own internal power, wire the switching of the clock nets'",
          "wire capacitance, flop to other the switching of the sink pins' capacitance (flop CLK, SRAM",
          "clock pins, clock gate CLK, lockup latch gates, tree cell inputs, any other pin).", "",
          f"split total {split_total * 1e3:.3f} mW, clock group of instances.tsv {reference * 1e3:.3f} mW "
          f"({(split_total / reference - 1) * 100:+.2f} %)",
          f"switching from 0.5 C V^2 density {switching * 1e3:.3f} mW, timer's cell switching "
          f"{switching_sta * 1e3:.3f} mW ({(switching / switching_sta - 1) * 100:+.2f} %)",
          "pad-driven first nets (pad group, not in the split): "
          + ", ".join(f"{clock} {value * 1e3:.3f} mW" for clock, value in sorted(pad_nets.items())), ""]

lines += ["Sink pins on the clock nets:", "", f"{'clock':<10}{'side':<7}{'nets':>7}" + "".join(f"{s:>8}" for s in sinks)]
for key in keys:
    lines.append(f"{key[0]:<10}{key[1]:<7}{int(parts[key + ('nets',)]):>7}"
                 + "".join(f"{int(parts[key + ('count ' + s,)]):>8}" for s in sinks))
lines.append("")

lines += ["Clock tree cells (pads left out, mW):", "",
          f"{'role':<12}{'cells':>7}{'internal':>10}{'switching':>10}{'total':>9}"]
for name, (count, cell_internal, cell_switching, total) in sorted(roles.items(), key=lambda r: -r[1][3]):
    lines.append(f"{name:<12}{count:>7}{cell_internal * 1e3:>10.3f}{cell_switching * 1e3:>10.3f}{total * 1e3:>9.3f}")
lines += ["", f"{'role':<12}{'cell':<18}{'cells':>7}{'total':>9}"]
for (name, cell), (count, total) in sorted(sizes.items(), key=lambda s: (s[0][0], -s[1][1])):
    lines.append(f"{name:<12}{cell:<18}{count:>7}{total * 1e3:>9.3f}")

with open(f"{args.split}/clock_split.txt", "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
