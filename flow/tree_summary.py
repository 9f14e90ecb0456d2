#!/usr/bin/env python3
"""Summary of the clock tree tables written by flow/tree_report.tcl.

Reads tree_cells.tsv, leaves.tsv, sink_slews.tsv and source.txt from a
report folder and prints: cells by clock, side of the clock gates, level
and cell (count, loads, net length, slow-corner output slew, typical
power); the leaf arrival histogram of each clock against its mean, with
the earliest and latest leaves and where they lie; dummy loads and delay
cells with the net each drives or sits on; the clock-pin slew at the
typical corner; the clock group's power by role and cell.

Fails (exit 1) on a missing file, an empty table or a line it cannot read.
"""
import argparse
import collections
import csv
import math
import sys


def fail(message):
    print(f"tree_summary: {message}")
    sys.exit(1)


def read_table(path, numeric):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} is empty")
    for number, row in enumerate(rows, 2):
        for key in numeric:
            try:
                row[key] = float(row[key]) if row[key] != "" else None
            except (KeyError, ValueError):
                fail(f"{path} line {number}: bad {key} {row.get(key)!r}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="report folder of flow/tree_report.tcl")
    parser.add_argument("--bin", type=float, default=0.025, help="histogram bin, ns")
    parser.add_argument("--levels", action="store_true", help="print the table by level too")
    args = parser.parse_args()

    try:
        source = open(f"{args.folder}/source.txt").read().strip()
    except OSError as error:
        fail(f"cannot read source.txt: {error}")
    cells = read_table(f"{args.folder}/tree_cells.tsv",
                       ["level", "loads", "sinks", "hpwl_um", "load_ff", "slew_slow_ns",
                        "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
    leaves = read_table(f"{args.folder}/leaves.tsv", ["x_um", "y_um", "sinks", "mean_arrival_ns"])
    slews = read_table(f"{args.folder}/sink_slews.tsv", ["slew_typical_ns"])
    with_power = "not computed" not in source

    print(f"Clock tree report: {source}")
    print()

    # Cells by clock, side, role and cell
    groups = collections.defaultdict(list)
    for row in cells:
        groups[(row["clock"], row["side"], row["role"], row["cell"])].append(row)
    print("Tree cells by clock, side of the clock gates, role and cell "
          "(loads and length are means, slew the largest, power the sum):")
    header = f"{'clock':9s} {'side':6s} {'role':10s} {'cell':16s} {'count':>6s} {'levels':>7s} " \
             f"{'loads':>6s} {'sinks':>6s} {'hpwl_um':>7s} {'load_fF':>8s} {'slew_ps':>8s} {'mW':>8s}"
    print(header)
    for key in sorted(groups):
        rows = groups[key]
        levels = sorted({int(r["level"]) for r in rows})
        span = f"{levels[0]}" if len(levels) == 1 else f"{levels[0]}-{levels[-1]}"
        mean = lambda k: sum(r[k] for r in rows) / len(rows)
        slew = max(r["slew_slow_ns"] or 0.0 for r in rows) * 1000
        power = sum(r["total_mw"] for r in rows)
        print(f"{key[0]:9s} {key[1]:6s} {key[2]:10s} {key[3]:16s} {len(rows):6d} {span:>7s} "
              f"{mean('loads'):6.1f} {mean('sinks'):6.1f} {mean('hpwl_um'):7.0f} {mean('load_ff'):8.1f} "
              f"{slew:8.0f} {power:8.3f}")
    print()

    if args.levels:
        by_level = collections.defaultdict(list)
        for row in cells:
            by_level[(row["clock"], row["side"], int(row["level"]))].append(row)
        print("Tree cells by clock, side and level (cells from the pad):")
        for key in sorted(by_level):
            rows = by_level[key]
            kinds = collections.Counter(r["cell"].replace("sg13g2_", "") for r in rows)
            text = ", ".join(f"{c} {n}" for c, n in sorted(kinds.items()))
            print(f"{key[0]:9s} {key[1]:6s} {key[2]:3d} {len(rows):6d}  {text}")
        print()

    # Leaf arrivals
    print(f"Leaf arrivals (mean of each leaf's sinks, late, slow corner, from the port), "
          f"histogram in {args.bin * 1000:.0f} ps bins against the clock's mean:")
    by_clock = collections.defaultdict(list)
    for row in leaves:
        by_clock[row["clock"]].append(row)
    for clock in sorted(by_clock):
        rows = by_clock[clock]
        times = [r["mean_arrival_ns"] for r in rows]
        mean = sum(times) / len(times)
        print(f"{clock}: {len(rows)} leaves, mean {mean:.3f} ns, range {min(times) - mean:+.3f} "
              f"to {max(times) - mean:+.3f} ns")
        bins = collections.Counter(math.floor((t - mean) / args.bin) for t in times)
        gap = False
        for b in range(min(bins), max(bins) + 1):
            count = bins.get(b, 0)
            if not count:
                if not gap:
                    print("       ...")
                gap = True
                continue
            gap = False
            bar = "#" * min(60, math.ceil(count * 60 / len(rows)))
            print(f"    {b * args.bin * 1000:+6.0f} ps {count:5d} {bar}")
        ranked = sorted(rows, key=lambda r: r["mean_arrival_ns"])
        for label, part in (("earliest", ranked[:3]), ("latest", ranked[-3:])):
            for r in part:
                print(f"    {label:8s} {r['mean_arrival_ns']:.3f} ns {r['instance']} {r['cell']} "
                      f"({r['x_um']:.0f}, {r['y_um']:.0f}) um, {int(r['sinks'])} sinks, {r['side']}")
    print()

    # Dummy loads and delay cells
    special = [r for r in cells if r["role"] in ("dummy", "delay", "gate_delay")]
    counts = collections.Counter((r["role"], r["cell"]) for r in special)
    print(f"Dummy loads and delay cells: {len(special)}")
    for (role, cell), count in sorted(counts.items()):
        power = sum(r["total_mw"] for r in special if r["role"] == role and r["cell"] == cell)
        print(f"    {role:10s} {cell:16s} {count:5d}  {power:.3f} mW")
    print()

    # Clock-pin slew
    print("Clock-pin slew at the typical corner (largest of rise and fall):")
    by_clock = collections.defaultdict(list)
    for row in slews:
        by_clock[row["clock"]].append(row)
    for clock in sorted(by_clock):
        rows = sorted(by_clock[clock], key=lambda r: -r["slew_typical_ns"])
        over = sum(1 for r in rows if r["slew_typical_ns"] > 0.150)
        flops = [r for r in rows if r["pin"].endswith("/CLK") and "_DFF" in r["pin"].upper()]
        flop_text = (f"registers worst {flops[0]['slew_typical_ns'] * 1000:.0f} ps"
                     if flops else "no registers")
        print(f"    {clock:9s} {len(rows):6d} pins, {flop_text}; all pins worst "
              f"{rows[0]['slew_typical_ns'] * 1000:.0f} ps ({rows[0]['pin']}), over 150 ps: {over}")
    print()

    # Power
    if with_power:
        print("Clock group power at the typical corner (mW):")
        total = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        for row in cells:
            entry = total[(row["clock"], row["side"])]
            entry[0] += row["internal_mw"]
            entry[1] += row["switching_mw"]
            entry[2] += row["total_mw"]
            entry[3] += 1
        for key in sorted(total):
            internal, switching, whole, count = total[key]
            print(f"    {key[0]:9s} {key[1]:6s} {count:6d} cells  internal {internal:7.3f}  "
                  f"switching {switching:7.3f}  total {whole:7.3f}")
        print(f"    all {sum(r['total_mw'] for r in cells):.3f} mW "
              f"(internal {sum(r['internal_mw'] for r in cells):.3f}, "
              f"switching {sum(r['switching_mw'] for r in cells):.3f})")
    else:
        print("Clock group power: not computed (no activity file)")


if __name__ == "__main__":
    main()
