#!/usr/bin/env python3
# ----------------------------------------------------------------------
# trace_chains.py  Scan chains traced back from scan_out
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

import netlist

CHAINS = 3
FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dllrq")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")


def through_buffers(net, drivers, instances):
    """Follow a net back through buffers and inverters to its source."""
    inverted = False
    hops = 0
    while net in drivers:
        name, pin = drivers[net]
        cell, pins = instances[name]
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inverted = not inverted
        else:
            return name, pin, inverted, hops
        hops += 1
    return None, net, inverted, hops


def stitch_lengths(path):
    """Chain lengths as the flow's stitch step reported them."""
    lengths = {}
    with open(path) as log:
        for line in log:
            found = re.search(r"FLW-0033\] chain (\d+): (\d+) flops", line)
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise netlist.NetlistError(f"{path} reports chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def trace(path, expected):
    instances, drivers, loads = netlist.read(path)
    flops = {name for name, (cell, _) in instances.items() if FLOP.match(cell)}
    errors = []

    # Scan enable at every flop
    enable_pad = "u_pad_scan_en"
    for name in sorted(flops):
        source, pin, inverted, _ = through_buffers(instances[name][1]["SCE"], drivers, instances)
        if source != enable_pad or inverted:
            errors.append(f"{name}: SCE not driven by {enable_pad} ({source} {pin})")

    # Chains, from scan_out back to scan_in
    chains = []
    placed = {}
    for chain in range(CHAINS):
        out_pad = f"u_pad_scan_out{chain}"
        in_pad = f"u_pad_scan_in{chain}"
        if out_pad not in instances or in_pad not in instances:
            errors.append(f"chain {chain}: pad {out_pad} or {in_pad} missing")
            chains.append({"elements": [], "inverted": False, "length": expected[chain]})
            continue
        net = instances[out_pad][1]["c2p"]
        elements = []
        inverted = False
        buffers = 0
        while True:
            source, pin, flip, hops = through_buffers(net, drivers, instances)
            inverted ^= flip
            buffers += hops
            if source is None:
                errors.append(f"chain {chain}: net {pin} has no driver")
                break
            cell, pins = instances[source]
            if source == in_pad:
                break
            if source in placed:
                errors.append(f"chain {chain}: {source} already in chain {placed[source]}")
                break
            placed[source] = chain
            if FLOP.match(cell) and pin == "Q":
                elements.append({"name": source, "cell": cell, "inverted": inverted})
                net = pins["SCD"]
            elif LATCH.match(cell) and pin == "Q":
                tie, _, tie_flip, _ = through_buffers(pins["RESET_B"], drivers, instances)
                if tie is None or instances[tie][0] != "sg13g2_tiehi" or tie_flip:
                    errors.append(f"chain {chain}: lockup latch {source} RESET_B not tied high")
                elements.append({"name": source, "cell": cell, "inverted": inverted})
                net = pins["D"]
            else:
                errors.append(f"chain {chain}: unexpected driver {source} ({cell}.{pin})")
                break
        elements.reverse()

        # Inversion between scan_in and each element's output
        for element in elements:
            element["inverted"] = element["inverted"] != inverted
        chains.append({"elements": elements, "inverted": inverted, "length": expected[chain]})
        flop_count = sum(1 for element in elements if FLOP.match(element["cell"]))
        if flop_count != expected[chain]:
            errors.append(f"chain {chain}: {flop_count} flops traced, {expected[chain]} stitched")
        latch_count = len(elements) - flop_count
        print(f"chain {chain}: {flop_count} flops, {latch_count} lockup latches, "
              f"{buffers} buffers, {'inverting' if inverted else 'non-inverting'}")

    missing = sorted(flops - set(placed))
    if missing:
        errors.append(f"{len(missing)} flops on no chain, first {missing[:5]}")
    return chains, errors, len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--stitch-log", required=True)
    args = parser.parse_args()
    try:
        chains, errors, flops = trace(args.netlist, stitch_lengths(args.stitch_log))
    except (netlist.NetlistError, KeyError, OSError) as problem:
        print(f"trace_chains: FAIL, {problem}")
        return 1
    with open(args.output, "w") as output:
        json.dump(chains, output)
    for error in errors[:20]:
        print(f"error: {error}")
    if len(errors) > 20:
        print(f"error: {len(errors) - 20} more")
    if errors:
        print(f"trace_chains: FAIL, {len(errors)} errors")
        return 1
    print(f"trace_chains: PASS, {flops} flops on {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
