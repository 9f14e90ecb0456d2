#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sim_netlist.py  Netlist copy that Icarus can elaborate
# ----------------------------------------------------------------------

import re
import sys

WRAPPED = re.compile(r"^(\s*)sg13g2_(sdfrbpq_[12])(\s)", re.M)
INSTANCE = re.compile(r"^(\s*[A-Za-z_]\w*\s+)([A-Za-z_][\w$]*)(\s*\()", re.M)


def main():
    source, target = sys.argv[1:3]
    with open(source) as netlist:
        text = netlist.read()

    # Scan flops go through the wrappers in cells.v
    text, wrapped = WRAPPED.subn(r"\1scan_\2\3", text)

    # An instance named like a net is illegal Verilog and stops Icarus.
    # stitch.tcl names each lockup latch and its tie after their nets, so
    # those instances are renamed in the copy.
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M))
    renamed = []

    def rename(found):
        name = found.group(2)
        if name in wires and found.group(1).split()[0] not in ("wire", "input", "output", "module"):
            renamed.append(name)
            return f"{found.group(1)}instance_{name}{found.group(3)}"
        return found.group(0)

    text = INSTANCE.sub(rename, text)
    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"sim_netlist: {wrapped} scan flops wrapped, {len(renamed)} instances renamed "
          f"for clashing with a net ({', '.join(renamed[:3])}{', ...' if len(renamed) > 3 else ''})")
    if not wrapped:
        print("sim_netlist: FAIL, no scan flop found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
