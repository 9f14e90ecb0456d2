#!/usr/bin/env python3
"""Judge the report of flow/antenna_strict.sh.

Lists every marker of the strict antenna deck with its worst ratio, its
place and whether it lies in the pad ring (outside the core box of
flow/setup.tcl) or in the core. Fails (exit 1) when the report is missing
or unreadable, when a rule of the kit's deck has no category in it, or
when any ratio exceeds the limit (--limit, default 220: the kit's limit of
200 with the 10% that the sign-off command's notes let stand for markers
that only this stricter copy shows). Markers between 200 and the limit are
listed as findings.
"""
import argparse
import os
import re
import sys

import klayout.rdb as rdb

EXPECTED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    [f"Ant.{r}_{m}" for r in "be" for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]


def fail(message):
    print(f"antenna_judge: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--rule-limit", type=float, default=200.0)
    args = parser.parse_args()
    if not os.path.isfile(args.report):
        fail(f"no report {args.report}")
    database = rdb.ReportDatabase("")
    try:
        database.load(args.report)
    except Exception as error:  # klayout raises its own types
        fail(f"cannot read {args.report}: {error}")
    setup = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "setup.tcl")).read()
    match = re.search(r"set core_box\s+\{([0-9. ]+)\}", setup)
    if not match:
        fail("no core_box in setup.tcl")
    x0, y0, x1, y1 = (float(v) for v in match.group(1).split())

    categories = {c.name(): c for c in database.each_category()}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail(f"report lacks the rules {', '.join(missing)}")
    worst_over = 0.0
    markers = 0
    over = 0
    for name, category in sorted(categories.items()):
        for item in database.each_item_per_category(category.rdb_id()):
            markers += 1
            box = None
            ratios = []
            for value in item.each_value():
                text = value.to_s()
                if text.startswith("polygon:") or text.startswith("box:"):
                    numbers = [float(n) for n in re.findall(r"-?[0-9.]+", text.split(":", 1)[1])]
                    xs, ys = numbers[0::2], numbers[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                elif text.startswith("float:"):
                    ratios.append(float(text.split(":", 1)[1]))
            ratio = max(ratios) if ratios else float("nan")
            if box is None:
                fail(f"{name}: a marker without a shape")
            place = "core" if x0 <= box[0] <= x1 and y0 <= box[1] <= y1 else "pad ring"
            verdict = "over the limit" if not ratio <= args.limit else "finding"
            if not ratio <= args.limit:
                over += 1
            worst_over = max(worst_over, ratio if ratio == ratio else float("inf"))
            print(f"{name:18s} ratio {ratio:8.2f} at ({box[0]:.2f}, {box[1]:.2f}) {place:9s} {verdict}")
    print(f"{markers} markers in {len(categories)} rules; worst ratio {worst_over:.2f} "
          f"(kit limit {args.rule_limit:.0f}, limit here {args.limit:.0f}); {over} over the limit")
    if over:
        print("ANTENNA STRICT FAIL")
        sys.exit(1)
    print("ANTENNA STRICT PASS")


if __name__ == "__main__":
    main()
