#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tree_compare.py  Two clock tree summaries side by side, as RST tables
# ----------------------------------------------------------------------
# Reads two summaries written by flow/tree_summary.py --levels (make
# tree-report, tree_summary.txt) and prints two reStructuredText tables:
# the tree cells by clock, side of the clock gates and role, with counts by
# cell and the power of each row, and the CORE_CLK cells by level. Fails
# on a missing file or section, or on a line it cannot parse.
#
# usage: tree_compare.py BEFORE.txt AFTER.txt "before title" "after title"
import re
import sys
from collections import OrderedDict

ROLE_NAMES = OrderedDict([
    ("pad", "pad"), ("trunk", "trunk"), ("mux", "clock mux"), ("other", "root buffer"),
    ("tree", "tree buffers"), ("split", "split buffers"), ("far", "far-register leaves"),
    ("stray", "stray-sink leaves"), ("gate", "clock gates"), ("gate_delay", "gate delay buffers"),
    ("branch_delay", "branch delay buffers"), ("delay", "hold delay buffers"), ("hang", "hang buffers"),
    ("dummy", "dummy loads"),
])
CLOCKS = ["CORE_CLK", "BCLK0", "BCLK1", "BCLK2", "BCLK3", "DSD_CLK"]


class Bad(Exception):
    pass


def short(cell):
    return cell.replace("sg13g2_", "")


def read(path):
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        raise Bad(f"cannot read {path}: {error}")
    cells, levels = [], []
    section = None
    for number, line in enumerate(text, 1):
        if line.startswith("Tree cells by clock, side of the clock gates, role"):
            section = "cells"
            continue
        if line.startswith("Tree cells by clock, side and level"):
            section = "levels"
            continue
        if not line.strip() or line.startswith("clock ") or line.startswith("Leaf arrivals") or \
                line.startswith("Generated") or line.startswith("Clock tree report"):
            if line.startswith("Leaf arrivals"):
                section = None
            continue
        if section == "cells":
            fields = line.split()
            if len(fields) != 12:
                raise Bad(f"{path}:{number}: cannot parse cell line: {line}")
            clock, side, role, cell, count = fields[:5]
            try:
                count = int(count)
                power = float(fields[11])
            except ValueError:
                raise Bad(f"{path}:{number}: bad count or power: {line}")
            cells.append((clock, side, role, short(cell), count, power))
        elif section == "levels":
            match = re.match(r"^(\S+)\s+(above|below)\s+(\d+)\s+(\d+)\s+(.*)$", line)
            if not match:
                raise Bad(f"{path}:{number}: cannot parse level line: {line}")
            clock, side, level, count, parts = match.groups()
            levels.append((clock, side, int(level), int(count), parts.strip()))
    if not cells:
        raise Bad(f"{path}: no section 'Tree cells by clock, side of the clock gates, role and cell'")
    if not levels:
        raise Bad(f"{path}: no section 'Tree cells by clock, side and level'")
    return cells, levels


def group(cells):
    rows = OrderedDict()
    for clock, side, role, cell, count, power in cells:
        key = (clock, side, role)
        entry = rows.setdefault(key, {"cells": OrderedDict(), "count": 0, "power": 0.0})
        entry["cells"][cell] = entry["cells"].get(cell, 0) + count
        entry["count"] += count
        entry["power"] += power
    return rows


def describe(entry):
    if entry is None:
        return "none"
    parts = ", ".join(f"{n} {c}" for c, n in sorted(entry["cells"].items(), key=lambda item: -item[1]))
    return f"{parts}; {entry['power']:.3f} mW"


def table(header, rows):
    widths = [max(len(header[i]), *(len(r[i]) for r in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for r in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main(argv):
    if len(argv) != 5:
        raise Bad("usage: tree_compare.py BEFORE.txt AFTER.txt 'before title' 'after title'")
    before_cells, before_levels = read(argv[1])
    after_cells, after_levels = read(argv[2])
    before, after = group(before_cells), group(after_cells)
    keys = []
    for clock in CLOCKS:
        for side in ("above", "below"):
            for role in ROLE_NAMES:
                key = (clock, side, role)
                if key in before or key in after:
                    keys.append(key)
    unknown = [k for k in list(before) + list(after) if k not in keys]
    if unknown:
        raise Bad(f"unknown clock or role: {unknown[0]}")
    rows = []
    last = None
    for clock, side, role in keys:
        name = clock if clock != "CORE_CLK" else f"CORE_CLK {side} gates"
        label = name if name != last else ""
        last = name
        rows.append((label, ROLE_NAMES[role], describe(before.get((clock, side, role))),
                     describe(after.get((clock, side, role)))))
    totals = []
    for title, data in ((argv[3], before), (argv[4], after)):
        buffers = sum(e["count"] for k, e in data.items() if k[2] not in ("pad", "mux", "gate", "dummy"))
        dummies = sum(e["count"] for k, e in data.items() if k[2] == "dummy")
        delays = sum(e["count"] for k, e in data.items() if k[2] in ("gate_delay", "branch_delay"))
        power = sum(e["power"] for e in data.values())
        totals.append(f"{buffers} buffers ({delays} delay), {dummies} dummy loads; {power:.2f} mW")
    rows.append(("All clocks", "total", totals[0], totals[1]))
    print(table(["Clock", "Part", argv[3], argv[4]], rows))
    print()
    level_rows = []
    for side in ("above", "below"):
        b = {lv: (n, p) for c, s, lv, n, p in before_levels if c == "CORE_CLK" and s == side}
        a = {lv: (n, p) for c, s, lv, n, p in after_levels if c == "CORE_CLK" and s == side}
        for level in sorted(set(b) | set(a)):
            cell = lambda d: "" if level not in d else f"{d[level][0]}: {d[level][1]}"
            level_rows.append((side, str(level), cell(b), cell(a)))
    if not level_rows:
        raise Bad("no CORE_CLK level in either summary")
    print(table(["Side", "Level", argv[3], argv[4]], level_rows))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except Bad as error:
        print(f"tree_compare.py: {error}", file=sys.stderr)
        sys.exit(1)
