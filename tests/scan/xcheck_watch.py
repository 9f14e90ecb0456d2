#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xcheck_watch.py  Watched register list for the reset X check
# ----------------------------------------------------------------------

import argparse
import re
import sys

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("registers")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        instances, _, _ = netlist.read(args.netlist)
    except (netlist.NetlistError, OSError) as problem:
        print(f"xcheck_watch: FAIL, {problem}")
        return 1
    flops = sorted(name for name, (cell, _) in instances.items() if cell.startswith("sg13g2_sdf"))

    patterns = []
    with open(args.registers) as source:
        for line in source:
            line = line.strip()
            if line and not line.startswith("#"):
                patterns.append(line)

    watched = []
    for pattern in patterns:
        matched = [name for name in flops if re.search(pattern, name)]
        if not matched:
            print(f"xcheck_watch: FAIL, no flop matches {pattern}")
            return 1
        watched.extend(name for name in matched if name not in watched)

    with open(args.output, "w") as output:
        for name in watched:
            label = name.lstrip("\\").replace('"', "")
            output.write(f'check_bit("{label}", dut.{name} .Q);\n')
    print(f"xcheck_watch: {len(watched)} registers from {len(patterns)} patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
