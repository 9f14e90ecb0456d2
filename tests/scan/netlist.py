# ----------------------------------------------------------------------
# netlist.py  Flat gate-level netlist reader
# ----------------------------------------------------------------------

import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODEL_FILES = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
]

# Cells that have no model in the kit and no logic
PASSIVE = {"bondpad_70x70"}


class NetlistError(Exception):
    pass


# ======================================================================
# Pin directions from the kit models
# ======================================================================
def output_pins():
    outputs = {}
    for path in MODEL_FILES:
        if not os.path.isfile(path):
            raise NetlistError(f"missing kit model {path}")
        module = None
        with open(path) as model:
            for line in model:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if found and module:
                    outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


# ======================================================================
# Instances
# ======================================================================
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)")


def net_name(text):
    return text.strip()


def read(path):
    """Return (instances, drivers, loads): instances maps a name to
    (cell, {pin: net}), drivers maps a net to (instance, pin), loads maps a
    net to a list of (instance, pin)."""
    outputs = output_pins()
    with open(path) as source:
        text = source.read()
    body = text.split(";")
    instances = {}
    drivers = {}
    loads = {}
    unknown = set()
    for statement in body:
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "inout", "endmodule")):
            continue
        if statement.startswith("assign"):
            raise NetlistError(f"assign statement not handled: {statement[:80]}")
        found = INSTANCE.match(statement)
        if not found:
            raise NetlistError(f"unparsed statement: {statement[:120]}")
        cell, name, ports = found.groups()
        name = name.strip()
        pins = {}
        for pin, net in PIN.findall(ports):
            pins[pin] = net_name(net) if net else ""
        if ports.strip() and not pins:
            raise NetlistError(f"unparsed connections of {name}")
        instances[name] = (cell, pins)
        if cell in PASSIVE:
            continue
        if cell not in outputs:
            unknown.add(cell)
            continue
        for pin, net in pins.items():
            if not net or net.startswith("{"):
                continue
            if pin in outputs[cell]:
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if unknown:
        raise NetlistError(f"cells without a kit model: {sorted(unknown)}")
    return instances, drivers, loads


def main():
    instances, drivers, loads = read(sys.argv[1])
    print(f"{len(instances)} instances, {len(drivers)} driven nets")


if __name__ == "__main__":
    main()
