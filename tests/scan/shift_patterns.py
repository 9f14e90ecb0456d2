#!/usr/bin/env python3
# ----------------------------------------------------------------------
# shift_patterns.py  Shift patterns and bench parameters per chain
# ----------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import sys

SOFT_RESET = re.compile(r"^\\u_core\.u_registers\.(port_reset\[[0-3]\]|output_reset|datapath_reset)\$")
SOFT_RESET_COUNT = 6
HOLD_CYCLES = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("build")
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()

    with open(args.chains) as source:
        chains = json.load(source)
    # The stitched length is expected at scan_out, whatever the trace found
    lengths = [chain["length"] for chain in chains]

    # Load one full chain, then unload it behind a second stream
    cycles = 2 * max(lengths) + HOLD_CYCLES
    generator = random.Random(args.seed)
    soft_bits = []
    lines = []
    for index, chain in enumerate(chains):
        length = lengths[index]
        pattern = [generator.randint(0, 1) for _ in range(cycles)]

        # Every soft reset request reads 1 for HOLD_CYCLES edges once the
        # chain is full, in the middle of the shift.
        position = 0
        for element in chain["elements"]:
            if "sdf" not in element["cell"]:
                continue
            position += 1
            if SOFT_RESET.match(element["name"]):
                for step in range(HOLD_CYCLES):
                    if 0 <= length - position + step < cycles:
                        pattern[length - position + step] = 1 ^ int(element["inverted"])
                soft_bits.append(element["name"])
                print(f"chain {index}: {element['name']} at position {position}")

        with open(os.path.join(args.build, f"pattern{index}.mem"), "w") as output:
            output.write("\n".join(str(bit) for bit in pattern) + "\n")
        lines.append(f"`define CHAIN{index}_LENGTH {length}")
        lines.append(f"`define CHAIN{index}_INVERTED 1'b{int(chain['inverted'])}")

    if len(soft_bits) != SOFT_RESET_COUNT:
        print(f"shift_patterns: FAIL, {len(soft_bits)} of {SOFT_RESET_COUNT} soft reset flops on the chains")
        return 1
    lines.append(f"`define CYCLES {cycles}")
    lines.append(f"`define HOLD_CYCLES {HOLD_CYCLES}")
    lines.append("`define SOFT_RESET_BITS {" + ", ".join(f"dut.{name} .Q" for name in soft_bits) + "}")
    with open(os.path.join(args.build, "shift_params.vh"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"shift_patterns: {cycles} cycles, chain lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
