#!/usr/bin/env python3
# ----------------------------------------------------------------------
# count_cells.py  Logic cell count from the Yosys statistics
# ----------------------------------------------------------------------
import re
import sys

counts = {}
with open(sys.argv[1]) as report:
    for line in report:
        match = re.match(r"\s+(\d+)\s+(?:[\d.E+-]+\s+)?(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", line)
        if match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
if not counts:
    sys.exit(f"{sys.argv[1]}: no cell lines found")

buffers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_(buf|tie)", cell))
pads = sum(n for cell, n in counts.items() if re.match(r"sg13g2_(IOPad|Corner|Filler)", cell))
macros = sum(n for cell, n in counts.items() if cell.startswith("RM_IHPSG13"))
flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?df", cell))
total = sum(counts.values())
logic = total - buffers - pads - macros
print(f"synth_cells   {total}")
print(f"logic_cells   {logic}")
print(f"flops         {flops}")
print(f"buffers_ties  {buffers}")
print(f"pads          {pads}")
print(f"macros        {macros}")
