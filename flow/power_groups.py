#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_groups.py  Sign-off power by group, unit and register group
# ----------------------------------------------------------------------
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flop_units import unit  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off run folder (build/signoff/leyburn)")
parser.add_argument("--groups", required=True, help="enable_groups.py output folder")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"power_groups: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


# ======================================================================
# Instances
# ======================================================================
instances = {}
with open(need(f"{args.signoff}/power/instances.tsv")) as stream:
    reader = csv.reader(stream, delimiter="\t")
    if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv: unexpected header")
    for number, row in enumerate(reader, 2):
        if len(row) != 6:
            fail(f"instances.tsv line {number}: {len(row)} fields")
        try:
            instances[row[0]] = (row[1], *[float(v) for v in row[2:]])
        except ValueError:
            fail(f"instances.tsv line {number}: unreadable power")
if not instances:
    fail("instances.tsv holds no instance")

marked = {"sequential": set(), "clock": set()}
with open(need(f"{args.signoff}/power/clocks.log")) as stream:
    for line in stream:
        if line.startswith("GROUP "):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in marked:
                fail(f"clocks.log: unread line {line.strip()}")
            marked[fields[1]].add(fields[2])
if not marked["sequential"] or not marked["clock"]:
    fail("clocks.log holds no GROUP lines")
for kind, names in marked.items():
    if names - instances.keys():
        fail(f"clocks.log names {len(names - instances.keys())} {kind} instances that instances.tsv lacks")

with open(need(f"{args.signoff}/report.json")) as stream:
    figures = json.load(stream)["figures"]

# ======================================================================
# Power groups
# ======================================================================
# Each instance counts once: a macro first, then a pad cell, then the
# clock (a cell driving a clock net), then the registers, then the rest.
pad_cell = re.compile(r"^(sg13g2_(IOPad|Corner|Filler)|bondpad_)")


def power_group(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if pad_cell.match(cell):
        return "pad"
    if name in marked["clock"]:
        return "clock"
    if name in marked["sequential"]:
        return "sequential"
    return "combinational"


sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
group_of = {}
for name, (cell, internal, switching, leakage, total) in instances.items():
    group = power_group(name, cell)
    group_of[name] = group
    entry = sums[group]
    entry[0] += 1
    for position, value in enumerate((internal, switching, leakage, total), 1):
        entry[position] += value

lines = ["Power groups (W to mW) against report.json:", "",
         f"{'group':<15}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}{'report':>10}"]
grand = [0, 0.0, 0.0, 0.0, 0.0]
for group in ("clock", "sequential", "combinational", "macro", "pad"):
    count, internal, switching, leakage, total = sums[group]
    expected = figures.get(f"{group}_power_mw")
    if expected is None:
        fail(f"report.json has no {group}_power_mw")
    if abs(total * 1e3 - expected) > 1e-6 * max(1.0, expected):
        fail(f"{group} group sums to {total * 1e3:.6f} mW, report.json says {expected:.6f} mW")
    lines.append(f"{group:<15}{count:>8}{internal * 1e3:>11.3f}{switching * 1e3:>11.3f}"
                 f"{leakage * 1e3:>10.4f}{total * 1e3:>10.3f}{expected:>10.3f}")
    grand = [a + b for a, b in zip(grand, sums[group])]
if abs(grand[4] * 1e3 - figures["power_mw"]) > 1e-6 * figures["power_mw"]:
    fail(f"groups sum to {grand[4] * 1e3:.6f} mW, report.json says {figures['power_mw']:.6f} mW")
lines.append(f"{'total':<15}{grand[0]:>8}{grand[1] * 1e3:>11.3f}{grand[2] * 1e3:>11.3f}"
             f"{grand[3] * 1e3:>10.4f}{grand[4] * 1e3:>10.3f}{figures['power_mw']:>10.3f}")

# ======================================================================
# Flops by unit
# ======================================================================
flop_cell = re.compile(r"^sg13g2_s?df")
flops = {n: v for n, v in instances.items() if flop_cell.match(v[0])}
if len(flops) != figures["registers"]:
    fail(f"{len(flops)} flops in instances.tsv, report.json says {figures['registers']}")
if any(group_of[n] != "sequential" for n in flops):
    fail("a flop was counted outside the sequential group")

units = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for name, (cell, internal, switching, leakage, total) in flops.items():
    instance, family = unit(name)
    for key in (instance, "family " + family):
        entry = units[key]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
lines += ["", "Flop power by unit (mW):", "",
          f"{'unit':<34}{'flops':>7}{'internal':>10}{'switching':>10}{'total':>9}{'uW/flop':>9}"]
for key, (count, internal, switching, total) in sorted(units.items(), key=lambda u: -u[1][3]):
    if key.startswith("family "):
        continue
    lines.append(f"{key:<34}{count:>7}{internal * 1e3:>10.3f}{switching * 1e3:>10.3f}{total * 1e3:>9.3f}"
                 f"{total * 1e6 / count:>9.2f}")
lines += ["", f"{'family':<34}{'flops':>7}{'internal':>10}{'switching':>10}{'total':>9}{'uW/flop':>9}"]
for key, (count, internal, switching, total) in sorted(units.items(), key=lambda u: -u[1][3]):
    if key.startswith("family "):
        lines.append(f"{key[7:]:<34}{count:>7}{internal * 1e3:>10.3f}{switching * 1e3:>10.3f}"
                     f"{total * 1e3:>9.3f}{total * 1e6 / count:>9.2f}")

# ======================================================================
# Flops by register group
# ======================================================================
# The final netlist names a flop after one of its register bit's names,
# plus the Yosys cell type.
owner = {}
with open(need(f"{args.groups}/flops.tsv")) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        for name in fields[2:]:
            owner.setdefault(name, int(fields[0]))
with open(need(f"{args.groups}/groups.json")) as stream:
    summary = json.load(stream)
groups = {g["number"]: g for g in summary["groups_list"]}

by_group = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
unmatched = []
for name, (cell, internal, switching, leakage, total) in flops.items():
    bit = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)
    bit = bit[len("u_core."):] if bit.startswith("u_core.") else bit
    number = owner.get(bit)
    if number is None:
        unmatched.append((name, total))
        continue
    entry = by_group[number]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += total
# The release synthesis merges a few bits that the group analysis keeps
# apart, so a handful may stay unmatched; more means the names drifted.
if len(unmatched) > 10:
    fail(f"{len(unmatched)} flops of instances.tsv match no register group, first {unmatched[0][0]}")

with open(f"{args.out}/group_power.tsv", "w") as stream:
    stream.write("group\tclock\tflops_rtl\tflops_final\tduty\tidle\tflop_power_mw\tflop_internal_mw"
                 "\tenable\tregisters\n")
    for number, group in sorted(groups.items()):
        count, internal, switching, total = by_group.get(number, [0, 0.0, 0.0, 0.0])
        stream.write(f"{number}\t{group['clock']}\t{group['flops']}\t{count}\t{group['duty'][1]:.5f}\t"
                     f"{group['idle']:.1f}\t{total * 1e3:.4f}\t{internal * 1e3:.4f}\t{group['enable']}\t"
                     f"{group['register_text']}\n")

lines += ["", "Flop power of register groups of 8 or more flops, by idle flops (mW):", "",
          f"{'group':>5} {'clock':<9}{'flops':>6}{'final':>6}{'duty':>8}{'idle':>8}{'power':>8}{'internal':>9}  registers"]
for number, group in sorted(groups.items(), key=lambda g: (-g[1]["idle"], g[0])):
    if group["flops"] < 8:
        continue
    count, internal, switching, total = by_group.get(number, [0, 0.0, 0.0, 0.0])
    lines.append(f"{number:>5} {group['clock']:<9}{group['flops']:>6}{count:>6}{group['duty'][1]:>8.4f}"
                 f"{group['idle']:>8.1f}{total * 1e3:>8.3f}{internal * 1e3:>9.3f}  {group['register_text'][:70]}")
lines.append("")
lines.append(f"flops matched to a group: {sum(v[0] for v in by_group.values())} of {len(flops)}; unmatched: "
             + (", ".join(f"{n} ({p * 1e6:.2f} uW)" for n, p in unmatched) or "none"))

# ======================================================================
# Largest instances
# ======================================================================
lines += ["", "Twenty largest instances (mW):", "",
          f"{'instance':<48}{'cell':<34}{'group':<14}{'internal':>9}{'switching':>10}{'total':>8}"]
for name, (cell, internal, switching, leakage, total) in sorted(instances.items(), key=lambda i: -i[1][4])[:20]:
    lines.append(f"{name:<48}{cell:<34}{group_of[name]:<14}{internal * 1e3:>9.3f}{switching * 1e3:>10.3f}"
                 f"{total * 1e3:>8.3f}")

with open(f"{args.out}/power_groups.txt", "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
