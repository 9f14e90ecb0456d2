#!/usr/bin/env python3
# ============================================================================
# proof_model.py  Clock gates, SRAM cuts and register match
# ============================================================================

import json
import re
import sys
from collections import defaultdict

TOP = "leyburn_core"
GATE_CELL = "sg13g2_slgcp_1"
MACROS = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
SCAN_ENABLE = "scan_en"

ENABLE_FORM = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$dffsr": "$dffsre",
}
FLOPS = set(ENABLE_FORM) | set(ENABLE_FORM.values())
ONE = "1".zfill(32)


class ModelError(Exception):
    pass


def param(cell, name):
    return int(cell["parameters"][name], 2)


class Netlist:
    def __init__(self, path, side):
        with open(path) as handle:
            design = json.load(handle)
        if TOP not in design["modules"]:
            raise ModelError(f"{side}: no module {TOP} in {path}")
        self.side = side
        self.module = design["modules"][TOP]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        used = [net["bits"] for net in self.module["netnames"].values()]
        used += [bits for cell in self.cells.values() for bits in cell["connections"].values()]
        self.last_bit = max((bit for bits in used for bit in bits if isinstance(bit, int)), default=1)
        self.serial = 0

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------

    def new_bits(self, width):
        bits = list(range(self.last_bit + 1, self.last_bit + 1 + width))
        self.last_bit += width
        return bits

    def add_cell(self, kind, parameters, connections, directions):
        self.serial += 1
        name = f"$bitexact${self.serial}"
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {key: format(value, "032b") if isinstance(value, int) else value
                           for key, value in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return name

    def logic(self, kind, a, b):
        y = self.new_bits(1)
        self.add_cell(kind,
                      {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                      {"A": [a], "B": [b], "Y": y},
                      {"A": "input", "B": "input", "Y": "output"})
        return y[0]

    def invert(self, a):
        y = self.new_bits(1)
        self.add_cell("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                      {"A": [a], "Y": y}, {"A": "input", "Y": "output"})
        return y[0]

    def bit_names(self):
        names = defaultdict(list)
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
        return names

    def readers(self, bit):
        found = []
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output" and bit in bits:
                    found.append((name, pin))
        return found

    # ------------------------------------------------------------------------
    # Functional mode
    # ------------------------------------------------------------------------

    def tie_scan_enable(self):
        if SCAN_ENABLE not in self.ports:
            raise ModelError(f"{self.side}: no port {SCAN_ENABLE}")
        scan_bits = set(self.ports[SCAN_ENABLE]["bits"])
        for cell in self.cells.values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    cell["connections"][pin] = ["0" if bit in scan_bits else bit for bit in bits]

    # ------------------------------------------------------------------------
    # Clock gates
    # ------------------------------------------------------------------------

    # Every flop on a gate's GCLK moves to the gate's CLK with the latched
    # enable (GATE or SCE) as a flop enable. SCE is already tied by
    # tie_scan_enable, and a constant 0 there leaves GATE alone.
    def absorb_gates(self):
        gates = []
        for name in sorted(n for n, c in self.cells.items() if c["type"] == GATE_CELL):
            gate = self.cells[name]
            pins = {pin: gate["connections"].get(pin, []) for pin in ("CLK", "GATE", "SCE", "GCLK")}
            for pin, bits in pins.items():
                if len(bits) != 1:
                    raise ModelError(f"{self.side}: {name} pin {pin} is not one bit")
            clock, enable, scan, gated = (pins[p][0] for p in ("CLK", "GATE", "SCE", "GCLK"))
            if scan == "1":
                enable = "1"
            elif scan != "0":
                enable = self.logic("$or", enable, scan)
            del self.cells[name]

            moved = 0
            for reader, pin in self.readers(gated):
                cell = self.cells[reader]
                if cell["type"] not in FLOPS or pin != "CLK":
                    raise ModelError(f"{self.side}: GCLK of {name} reaches {reader} ({cell['type']}) pin {pin}")
                if param(cell, "CLK_POLARITY") != 1:
                    raise ModelError(f"{self.side}: {reader} takes the falling edge of {name}")
                cell["connections"]["CLK"] = [clock]
                if cell["type"] in ENABLE_FORM:
                    cell["type"] = ENABLE_FORM[cell["type"]]
                    cell["connections"]["EN"] = [enable]
                    cell["port_directions"]["EN"] = "input"
                else:
                    own = cell["connections"]["EN"][0]
                    if param(cell, "EN_POLARITY") != 1:
                        own = self.invert(own)
                    cell["connections"]["EN"] = [self.logic("$and", own, enable)]
                cell["parameters"]["EN_POLARITY"] = ONE
                moved += 1
            for port, info in self.ports.items():
                if info["direction"] != "input" and gated in info["bits"]:
                    raise ModelError(f"{self.side}: GCLK of {name} reaches port {port}")
            gates.append((name, moved))
        return gates

    # ------------------------------------------------------------------------
    # SRAM cut points and boxes
    # ------------------------------------------------------------------------

    # Cell outputs become inputs of the core and cell inputs become
    # outputs, both named after the instance and pin, so that equiv_make
    # shares the one and compares the other.
    def cut_cell(self, name):
        cell = self.cells.pop(name)
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            port = f"{name}.{pin}"
            if port in self.ports:
                raise ModelError(f"{self.side}: port {port} exists already")
            direction = cell["port_directions"].get(pin)
            if direction == "output":
                if any(not isinstance(bit, int) for bit in bits):
                    raise ModelError(f"{self.side}: {port} drives a constant")
                self.ports[port] = {"direction": "input", "bits": bits}
            elif direction == "input":
                copy = self.new_bits(len(bits))
                self.add_cell("$pos", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)},
                              {"A": bits, "Y": copy}, {"A": "input", "Y": "output"})
                self.ports[port] = {"direction": "output", "bits": copy}
            else:
                raise ModelError(f"{self.side}: {port} has no direction")
            self.module["netnames"][port] = {"hide_name": 0, "bits": self.ports[port]["bits"],
                                             "attributes": {}}
            tied = direction == "input" and all(not isinstance(bit, int) for bit in bits)
            pins.append((pin, direction, len(bits), tied))
        return cell["type"], pins

    def cut_macros(self):
        macros = []
        for name in sorted(n for n, c in self.cells.items() if c["type"] in MACROS):
            kind, _ = self.cut_cell(name)
            macros.append((name, kind))
        return macros

    # A boxed module is read as a black box, so every instance of it must
    # be listed, or an unlisted one would be cut without notice.
    def cut_boxes(self, boxes):
        found = {}
        for instance, module in boxes:
            cell = self.cells.get(instance)
            if cell is None or cell["type"] != module:
                raise ModelError(f"{self.side}: no instance {instance} of {module}")
            found[instance] = self.cut_cell(instance)
        modules = {module for _, module in boxes}
        for name, cell in self.cells.items():
            if cell["type"] in modules:
                raise ModelError(f"{self.side}: instance {name} of boxed {cell['type']} is not in the cut list")
        return found

    # ------------------------------------------------------------------------
    # Register cut points
    # ------------------------------------------------------------------------

    # The flops of a cut register are removed and their outputs become one
    # input of the core named after the register, shared by both cores.
    def cut_registers(self, wanted):
        names = self.bit_names()
        found = defaultdict(dict)
        for cell_name in sorted(self.cells):
            cell = self.cells[cell_name]
            if cell["type"] not in FLOPS:
                continue
            q = cell["connections"]["Q"]
            keys = [self.register_bit(cell_name, q, index, names) for index in range(len(q))]
            cut = [key[0] in wanted for key in keys]
            if not any(cut):
                continue
            if not all(cut):
                raise ModelError(f"{self.side}: flop {cell_name} holds cut and kept register bits")
            for (register, index), bit in zip(keys, q):
                if index in found[register]:
                    raise ModelError(f"{self.side}: register bit {register}[{index}] has two flops")
                found[register][index] = bit
            del self.cells[cell_name]

        widths = {}
        for register, bits in sorted(found.items()):
            if sorted(bits) != list(range(len(bits))):
                raise ModelError(f"{self.side}: cut register {register} has bits {sorted(bits)}")
            self.add_input(register, [bits[index] for index in range(len(bits))])
            widths[register] = len(bits)
        return widths

    def drop_output(self, port):
        del self.ports[port]
        del self.module["netnames"][port]

    def add_input(self, port, bits):
        if port in self.ports:
            raise ModelError(f"{self.side}: port {port} exists already")
        self.ports[port] = {"direction": "input", "bits": bits}
        self.module["netnames"][port] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def check_cells(self):
        for name, cell in self.cells.items():
            if not cell["type"].startswith("$"):
                raise ModelError(f"{self.side}: cell {name} of type {cell['type']} has no model")
            if cell["type"] in ("$check", "$assert", "$assume", "$cover", "$print"):
                raise ModelError(f"{self.side}: formal cell {name} left in the model")

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    # A flop bit is named after the variable its cell drives (read_slang's
    # $driver$ cells and memory_map's $memory cells), since wire aliases
    # move whenever a new instance port is tied to the register.
    def register_bit(self, cell_name, q, index, names):
        netnames = self.module["netnames"]
        match = re.fullmatch(r"\$driver\$(.+)|\$memory\\(.+)\$\d+", cell_name)
        if match:
            variable = match.group(1) or match.group(2)
            net = netnames.get(variable)
            if net and not net.get("hide_name") and q[index] in net["bits"]:
                return (variable, net["bits"].index(q[index]))
            return (variable, index)
        if not names.get(q[index]):
            raise ModelError(f"{self.side}: flop {cell_name} bit {index} has no public name")
        label = min(names[q[index]], key=lambda name: (name.count("."), name))
        stem, _, tail = label.rpartition("[")
        if stem and tail[:-1].isdigit():
            return (stem, int(tail[:-1]))
        return (label, 0)

    # One entry per flop bit: register name, index, clock, reset and
    # reset value. Clock and reset nets are given as the set of their
    # public names, and two nets correspond when the sets share a name.
    def registers(self):
        names = self.bit_names()
        port_bits = {bit: port for port, info in self.ports.items() for bit in info["bits"]}

        def net(bit):
            if not isinstance(bit, int):
                return frozenset({f"constant {bit}"})
            found = set(names.get(bit, []))
            if bit in port_bits:
                found.add(port_bits[bit])
            return frozenset(found) if found else frozenset({f"unnamed {self.side} {bit}"})

        flops = {}
        kept_bits = set()
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in FLOPS:
                if "CLK" in cell["connections"] or "EN" in cell["connections"]:
                    raise ModelError(f"{self.side}: storage cell {cell_name} of type {kind} is not supported")
                continue
            q = cell["connections"]["Q"]
            clock = cell["connections"]["CLK"][0]
            kept_bits.add(clock)
            base = {
                "clock": (net(clock), param(cell, "CLK_POLARITY")),
            }
            for index, bit in enumerate(q):
                key = self.register_bit(cell_name, q, index, names)
                entry = dict(base)
                if kind in ("$adff", "$adffe"):
                    reset = cell["connections"]["ARST"][0]
                    kept_bits.add(reset)
                    value = cell["parameters"]["ARST_VALUE"]
                    entry["reset"] = ("async", net(reset), param(cell, "ARST_POLARITY"),
                                      value[len(value) - 1 - index])
                elif kind in ("$aldff", "$aldffe"):
                    load = cell["connections"]["ALOAD"][0]
                    kept_bits.add(load)
                    data = cell["connections"]["AD"][index]
                    entry["reset"] = ("async", net(load), param(cell, "ALOAD_POLARITY"),
                                      data if isinstance(data, str) else net(data))
                elif kind in ("$dffsr", "$dffsre"):
                    set_bit = cell["connections"]["SET"][index]
                    clear_bit = cell["connections"]["CLR"][index]
                    kept_bits.update((set_bit, clear_bit))
                    entry["reset"] = ("set and clear", net(set_bit), param(cell, "SET_POLARITY"),
                                      net(clear_bit), param(cell, "CLR_POLARITY"))
                else:
                    entry["reset"] = ("none",)
                if key in flops:
                    raise ModelError(f"{self.side}: register bit {key[0]}[{key[1]}] has two flops")
                flops[key] = entry
            kept_bits.update(q)

        kept = {name for name, v in self.module["netnames"].items()
                if not v.get("hide_name") and kept_bits.intersection(v["bits"])}
        kept.update(self.ports)
        public = {name for name, v in self.module["netnames"].items() if not v.get("hide_name")}
        return flops, kept, public

    def write(self, path, name):
        self.module["attributes"].pop("top", None)
        design = {"creator": "proof_model.py", "modules": {name: self.module}}
        with open(path, "w") as handle:
            json.dump(design, handle)


# ============================================================================
# Register comparison
# ============================================================================

def same_net(left, right):
    return bool(left & right)


def describe(value):
    if isinstance(value, frozenset):
        return "/".join(sorted(value)[:2])
    return str(value)


def same_entry(gold, gate):
    faults = []
    if not same_net(gold["clock"][0], gate["clock"][0]) or gold["clock"][1] != gate["clock"][1]:
        faults.append(f"clock {describe(gold['clock'][0])} vs {describe(gate['clock'][0])}")
    left, right = gold["reset"], gate["reset"]
    if len(left) != len(right) or left[0] != right[0]:
        faults.append(f"reset kind {left[0]} vs {right[0]}")
    else:
        for a, b in zip(left[1:], right[1:]):
            equal = same_net(a, b) if isinstance(a, frozenset) and isinstance(b, frozenset) else a == b
            if not equal:
                faults.append(f"reset {describe(a)} vs {describe(b)}")
    return faults


def compare(gold, gate):
    def grouped(flops):
        groups = defaultdict(dict)
        for (name, index), entry in flops.items():
            groups[name][index] = entry
        return groups

    gold_groups, gate_groups = grouped(gold), grouped(gate)
    problems = []
    for name in sorted(set(gold_groups) - set(gate_groups)):
        problems.append(f"only in 1.0.1: {name} ({len(gold_groups[name])} bits)")
    for name in sorted(set(gate_groups) - set(gold_groups)):
        problems.append(f"only in current: {name} ({len(gate_groups[name])} bits)")
    matched = 0
    for name in sorted(set(gold_groups) & set(gate_groups)):
        left, right = gold_groups[name], gate_groups[name]
        if set(left) != set(right):
            problems.append(f"width: {name} {len(left)} bits in 1.0.1, {len(right)} in current")
            continue
        faults = {}
        for index in sorted(left):
            for fault in same_entry(left[index], right[index]):
                faults.setdefault(fault, index)
        if faults:
            problems.append(f"differs: {name}: " + ", ".join(f"{fault} (bit {index})"
                                                             for fault, index in faults.items()))
        else:
            matched += 1
    return matched, problems, len(gold_groups), len(gate_groups)


# ============================================================================
# Main
# ============================================================================

def read_cuts(path):
    boxes, registers = [], []
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "box" and len(words) >= 4:
                boxes.append((words[1], words[2]))
            elif words[0] == "register" and len(words) >= 3:
                registers.append(words[1])
            else:
                raise ModelError(f"{path} line {number} not understood (box INSTANCE MODULE REASON"
                                 " or register NAME REASON)")
            name = words[1]
            if name in seen:
                raise ModelError(f"{path} line {number}: {name} listed twice")
            seen.add(name)
    if not boxes and not registers:
        raise ModelError(f"{path} lists no cut")
    return boxes, registers


def build(path, side, boxes, registers):
    netlist = Netlist(path, side)
    netlist.tie_scan_enable()
    gates = netlist.absorb_gates()
    macros = netlist.cut_macros()
    boxed = netlist.cut_boxes(boxes)
    cut = netlist.cut_registers(set(registers))
    netlist.check_cells()
    flops, kept, public = netlist.registers()
    return netlist, gates, macros, boxed, cut, flops, kept, public


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--boxes":
        try:
            boxes, _ = read_cuts(sys.argv[2])
        except (ModelError, OSError) as error:
            print(f"model error: {error}")
            return 2
        for _, module in boxes:
            print(f"--blackboxed-module {module}")
        return 0
    if len(sys.argv) != 5:
        print("usage: proof_model.py CUTS GOLD_JSON GATE_JSON OUT_DIR | --boxes CUTS", file=sys.stderr)
        return 2
    cuts_path, gold_path, gate_path, out = sys.argv[1:]
    try:
        boxes, registers = read_cuts(cuts_path)
        gold, gold_gates, gold_macros, gold_boxed, gold_cut, gold_flops, gold_kept, gold_public = \
            build(gold_path, "1.0.1", boxes, registers)
        gate, gate_gates, gate_macros, gate_boxed, gate_cut, gate_flops, gate_kept, gate_public = \
            build(gate_path, "current", boxes, registers)
    except (ModelError, OSError, KeyError, ValueError) as error:
        print(f"model error: {error}")
        return 2

    # Summary
    for label, gates, macros, flops in (("1.0.1  ", gold_gates, gold_macros, gold_flops),
                                         ("current", gate_gates, gate_macros, gate_flops)):
        moved = sum(count for _, count in gates)
        print(f"{label}  flop bits {len(flops):6d}  clock gates {len(gates):3d}"
              f"  gated flop cells {moved:4d}  SRAM cuts {len(macros)}")
        for name, count in gates:
            if count == 0:
                print(f"{label}  clock gate {name} drives no flop")

    problems = []
    if gold_macros != gate_macros:
        problems.append("SRAM instances differ: "
                        f"{sorted(set(gold_macros) ^ set(gate_macros))}")

    # A box input in one core only is not compared when the model ties
    # it to a constant (scan_en of a gated box). Any other unmatched pin fails.
    for instance, module in boxes:
        gold_pins = {pin[:3]: pin[3] for pin in gold_boxed[instance][1]}
        gate_pins = {pin[:3]: pin[3] for pin in gate_boxed[instance][1]}
        for side, own, other in ((gold, gold_pins, gate_pins), (gate, gate_pins, gold_pins)):
            for pin, direction, width in sorted(set(own) - set(other)):
                if direction == "input" and own[(pin, direction, width)]:
                    print(f"cut box {instance}  input {pin} in {side.side} only, tied, not compared")
                    side.drop_output(f"{instance}.{pin}")
                else:
                    problems.append(f"box {instance} pin {pin} ({direction}, {width} bits)"
                                    f" in {side.side} only")
        shared = set(gold_pins) & set(gate_pins)
        inputs = [width for _, direction, width in shared if direction == "input"]
        outputs = [width for _, direction, width in shared if direction == "output"]
        print(f"cut box {instance} ({module})  pins compared {len(inputs)} ({sum(inputs)} bits)"
              f"  pins shared {len(outputs)} ({sum(outputs)} bits)")
    for register in registers:
        left, right = gold_cut.get(register), gate_cut.get(register)
        sizes = [f"{width} bits" if width else "none" for width in (left, right)]
        print(f"cut register {register}  1.0.1 {sizes[0]}  current {sizes[1]}")
        if left and right and left != right:
            problems.append(f"cut register {register} is {left} bits in 1.0.1 and {right} in current")
        elif left and not right:
            gate.add_input(register, gate.new_bits(left))
        elif right and not left:
            gold.add_input(register, gold.new_bits(right))

    matched, register_problems, gold_count, gate_count = compare(gold_flops, gate_flops)
    problems += register_problems
    print(f"registers  1.0.1 {gold_count}  current {gate_count}  matched by name, clock and reset {matched}")
    for problem in problems:
        print(f"register mismatch: {problem}")

    # Only registers, their clock and reset nets and the ports are matched
    # by name. Other wires may change name or meaning between releases.
    blacklist = sorted((gold_public | gate_public) - gold_kept - gate_kept)
    gold.write(f"{out}/gold.json", "gold")
    gate.write(f"{out}/gate.json", "gate")
    with open(f"{out}/blacklist.txt", "w") as handle:
        handle.write("".join(name + "\n" for name in blacklist if " " not in name))
    if any(" " in name for name in blacklist):
        print("model error: a wire name holds a space and cannot be left out of the match")
        return 2
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
