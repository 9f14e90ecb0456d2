#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stage_table.py  Stage times and peak memory as a table
# ----------------------------------------------------------------------
import sys

if len(sys.argv) != 2:
    sys.exit("usage: stage_table.py STAGE_TIMES")

rows = []
with open(sys.argv[1]) as times:
    for number, line in enumerate(times, 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("Command exited with non-zero status"):
            rows.append((f"(step above failed: {line.split()[-1]})", None, None))
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{sys.argv[1]}:{number}: cannot read '{line}'")
        name, seconds, kilobytes = fields
        rows.append((name, float(seconds), int(kilobytes)))

if not rows:
    sys.exit(f"{sys.argv[1]}: no stage times")

width = max(len(name) for name, _, _ in rows) + 2
rule = "=" * width + "  " + "=" * 10 + "  " + "=" * 10 + "  " + "=" * 12
print(rule)
print(f"{'Step':<{width}}  {'Wall time':>10}  {'Minutes':>10}  {'Peak memory':>12}")
print(rule)
total = 0.0
for name, seconds, kilobytes in rows:
    if seconds is None:
        print(f"{name:<{width}}  {'':>10}  {'':>10}  {'':>12}")
        continue
    total += seconds
    print(f"{name:<{width}}  {seconds:>8.0f} s  {seconds / 60:>10.1f}  {kilobytes / 1048576:>9.1f} GB")
print(f"{'Sum':<{width}}  {total:>8.0f} s  {total / 60:>10.1f}  {'':>12}")
print(rule)
