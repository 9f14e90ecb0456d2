#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flop_units.py  Flip-flops per unit and clock in the netlists
# ----------------------------------------------------------------------
import argparse
import json
import re
import sys
from collections import Counter, defaultdict



def fail(message):
    sys.exit(f"flop_units: {message}")


# Every storage cell of the kit: flops with and without scan, and latches
storage = re.compile(r"^\s*(sg13g2_(?:s?df\w*|dl[hl]\w*|dllr\w*|dlhr\w*))\s+\\?(\S+)\s*\(")
pin = re.compile(r"\.(\w+)\(\s*\\?([^\s)]+)\s*\)")


def read(path, want_clock):
    cells = []
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with stream:
        current = None
        for line in stream:
            match = storage.match(line)
            if match:
                current = {"cell": match.group(1), "name": match.group(2), "clock": None}
                cells.append(current)
            if current is not None:
                for port, net in pin.findall(line):
                    if port in ("CLK", "GATE", "GATE_N"):
                        current["clock"] = net
                if ");" in line:
                    current = None
    if not cells:
        fail(f"{path}: no flip-flops found")
    if want_clock and any(c["clock"] is None for c in cells):
        fail(f"{path}: a flop without a clock pin")
    return cells


def unit(name):
    if not name.startswith("u_core."):
        return "chip top", "chip top"
    rest = name[len("u_core."):]
    head = re.match(r"(u_[A-Za-z0-9_]+)\.", rest)
    if head is None:
        return "core top level", "core top level"
    instance = head.group(1)
    families = [(r"u_engine\d$", "engines"), (r"u_tracker\d$", "ratio trackers"),
                (r"u_tdm\d$", "TDM ports"), (r"u_eb\d$", "elastic buffers"),
                (r"u_\w+_sync$", "reset synchronizers")]
    for pattern, family in families:
        if re.match(pattern, instance):
            return instance, family
    return instance, instance


def domain(net):
    match = re.match(r"u_core\.u_bclk(\d)_mux\.clk_out$", net)
    if match:
        return f"BCLK{match.group(1)}"
    if net == "u_core.dsd_clk_root":
        return "DSD_CLK"
    # Every clock gate sits on CORE_CLK, and its output keeps the name of
    # the gated clock in the RTL (gated_clk, bank_clk, ring_clk, ...).
    if net in ("core_clk_core", "core_clk") or net.startswith("u_core.u_engine"):
        return "CORE_CLK"
    if re.match(r"u_core\.\S*(gated_clk|_clk(\[\d+\])?)$", net):
        return "CORE_CLK"
    fail(f"clock net {net} belongs to no known clock")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True, help="sign-off report.json, for the register count")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ======================================================================
    # Netlists
    # ======================================================================
    synth = read(args.synth, True)
    final = read(args.final, False)
    with open(args.report) as stream:
        registers = json.load(stream)["figures"]["registers"]

    synth_flops = [c for c in synth if "df" in c["cell"]]
    final_flops = [c for c in final if "df" in c["cell"]]
    final_latches = [c for c in final if "df" not in c["cell"]]
    for label, flops in (("synth", synth_flops), ("final", final_flops)):
        if len(flops) != registers:
            fail(f"{label}: {len(flops)} flip-flops, report.json says {registers}")

    # ======================================================================
    # Counts
    # ======================================================================
    clocks = ["CORE_CLK", "BCLK0", "BCLK1", "BCLK2", "BCLK3", "DSD_CLK"]
    by_unit = defaultdict(Counter)
    family_of = {}
    for cell in synth_flops:
        instance, family = unit(cell["name"])
        family_of[instance] = family
        by_unit[instance][domain(cell["clock"])] += 1
        if ".g_bank[" in cell["name"]:
            by_unit[instance]["gated"] += 1
    final_unit = Counter(unit(c["name"])[0] for c in final_flops)
    final_cells = Counter(c["cell"] for c in final_flops)

    rows = []
    for instance in sorted(by_unit, key=lambda i: (family_of[i], i)):
        counts = by_unit[instance]
        rows.append((family_of[instance], instance, sum(counts[c] for c in clocks), counts,
                     final_unit.get(instance, 0)))
    for instance in final_unit:
        if instance not in by_unit:
            fail(f"final netlist has flops in {instance}, the synthesized one has none")

    with open(f"{args.out}/flop_units.tsv", "w") as stream:
        stream.write("family\tinstance\tflops\t" + "\t".join(clocks) + "\tgated\tfinal\n")
        for family, instance, total, counts, in_final in rows:
            stream.write(f"{family}\t{instance}\t{total}\t" + "\t".join(str(counts[c]) for c in clocks)
                         + f"\t{counts['gated']}\t{in_final}\n")

    lines = [f"Generated by flow/flop_units.py from {args.synth} and {args.final}", "",
             f"{'unit':<28}{'flops':>7}" + "".join(f"{c:>9}" for c in clocks) + f"{'gated':>7}{'final':>7}"]
    families = defaultdict(lambda: [0, Counter(), 0, 0])
    for family, instance, total, counts, in_final in rows:
        lines.append(f"{instance:<28}{total:>7}" + "".join(f"{counts[c]:>9}" for c in clocks)
                     + f"{counts['gated']:>7}{in_final:>7}")
        entry = families[family]
        entry[0] += total
        entry[1].update(counts)
        entry[2] += in_final
        entry[3] += 1
    lines.append("")
    lines.append(f"{'family':<28}{'flops':>7}" + "".join(f"{c:>9}" for c in clocks) + f"{'gated':>7}{'final':>7}")
    grand = Counter()
    for family, (total, counts, in_final, members) in sorted(families.items(), key=lambda f: -f[1][0]):
        name = f"{family} (x{members})" if members > 1 else family
        lines.append(f"{name:<28}{total:>7}" + "".join(f"{counts[c]:>9}" for c in clocks)
                     + f"{counts['gated']:>7}{in_final:>7}")
        grand.update(counts)
    total = sum(grand[c] for c in clocks)
    lines.append(f"{'total':<28}{total:>7}" + "".join(f"{grand[c]:>9}" for c in clocks)
                 + f"{grand['gated']:>7}{len(final_flops):>7}")
    if total != registers:
        fail(f"unit counts add up to {total}, not {registers}")
    lines.append("")
    lines.append("synth cells: " + ", ".join(f"{n} {c}" for c, n in Counter(c["cell"] for c in synth_flops).items()))
    lines.append("final cells: " + ", ".join(f"{n} {c}" for c, n in sorted(final_cells.items())))
    lines.append(f"final latches (not counted as flops): {len(final_latches)} "
                 + ", ".join(sorted({c['cell'] for c in final_latches})))
    with open(f"{args.out}/flop_units.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
