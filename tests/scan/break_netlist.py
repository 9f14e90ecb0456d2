#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_netlist.py  Damaged netlist copies for the check's own test
# ----------------------------------------------------------------------

import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of one instance statement."""
    head = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not head:
        raise SystemExit(f"break_netlist: instance {name} not found")
    return head.start(), text.index(";", head.start())


def pin_net(text, name, pin):
    begin, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", text[begin:end])
    if not found:
        raise SystemExit(f"break_netlist: {name}.{pin} not found")
    return found.group(1)


def set_pin(text, name, pin, net):
    begin, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", lambda _: f".{pin}({net})", text[begin:end])
    if count != 1:
        raise SystemExit(f"break_netlist: {name}.{pin} not unique")
    return text[:begin] + statement + text[end:]


def add_cells(text, wires, cells):
    tail = text.rindex("endmodule")
    text = text[:tail] + "\n".join(cells) + "\n" + text[tail:]
    head = text.index("\n wire ") + 1
    return text[:head] + "\n".join(wires) + "\n" + text[head:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["swap", "cut", "soft_reset", "reset_tie"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--first", help="flop instance, escaped name without the backslash")
    parser.add_argument("--second", help="flop instance, escaped name without the backslash")
    args = parser.parse_args()

    with open(args.source) as netlist:
        text = netlist.read()
    first = "\\" + args.first + " " if args.first else None
    second = "\\" + args.second + " " if args.second else None

    # Two scan inputs exchanged
    if args.mode == "swap":
        net_first = pin_net(text, first, "SCD")
        net_second = pin_net(text, second, "SCD")
        text = set_pin(text, first, "SCD", net_second)
        text = set_pin(text, second, "SCD", net_first)

    # One scan input tied low
    elif args.mode == "cut":
        text = set_pin(text, first, "SCD", "1'b0")

    # A soft reset request clears a flop directly, as if it were live in shift
    elif args.mode == "soft_reset":
        request = pin_net(text, second, "Q")
        text = set_pin(text, first, "RESET_B", "fault_reset_n")
        text = add_cells(text, [" wire fault_reset_n;"],
                         [f" sg13g2_inv_1 fault_inverter (.A({request}), .Y(fault_reset_n));"])

    # A control flop that reset never reaches
    elif args.mode == "reset_tie":
        text = set_pin(text, first, "RESET_B", "1'b1")

    with open(args.target, "w") as netlist:
        netlist.write(text)
    print(f"break_netlist: {args.mode} written to {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
