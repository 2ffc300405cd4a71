#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists of the same top.

Writes a Tcl file of the changed registers and the cells to copy. A register
is changed when its next-state cone differs in structure between the netlists,
with registers, ports and tie cells as the cone's leaves, or when it is new.
Cone cells whose output equals, in structure, a net of the old netlist are
not copied: that net is reused by name.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import logic  # noqa: E402

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|gc_\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    cells = {}
    inputs = set()
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^\s*input\s+(\[\d+:\d+\]\s*)?(\w+);", line)
        if match:
            if match.group(1):
                high, low = map(int, re.findall(r"\d+", match.group(1)))
                for bit in range(low, high + 1):
                    inputs.add(f"{match.group(2)}[{bit}]")
            else:
                inputs.add(match.group(2))
        match = CELL.match(line)
        if match:
            master, name = match.group(1), clean(match.group(2))
            pins = {}
            index += 1
            while not lines[index].strip().startswith(");"):
                pin = PIN.match(lines[index])
                if pin and pin.group(2).strip():
                    pins[pin.group(1)] = clean(pin.group(2))
                index += 1
            cells[name] = (master, pins)
        index += 1
    return cells, inputs


class Netlist:
    def __init__(self, path):
        self.cells, self.inputs = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.output_pins = OUTPUT_PINS

    def leaf_key(self, net):
        if net in self.inputs or net not in self.driver:
            return f"port {net}"
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if master.startswith("sg13g2_tie"):
            return ("const", 1 if pin == "L_HI" else 0)
        if self.is_leaf_cell(name):
            return f"reg {name} {pin}"
        return None

    def is_register(self, name):
        master = self.cells[name][0]
        return "dfrbp" in master or "dllrq" in master or not master.startswith("sg13g2_")

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return self.is_register(name) or "slgcp" in master or "lgcp" in master

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in self.inputs or net not in self.driver:
            result = ("port", net)
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if self.is_leaf_cell(name):
                result = ("reg", name, pin)
            elif master.startswith("sg13g2_tie"):
                result = ("tie", master)
            elif master.startswith("sg13g2_buf_"):
                self.memo[net] = None
                result = self.signature(pins["A"])
            else:
                self.memo[net] = None
                result = (master, pin, tuple(sorted(
                    (p, self.signature(n)) for p, n in pins.items() if p not in OUTPUT_PINS)))
        self.memo[net] = result
        return result


def main():
    old_path, new_path, liberty_path, layout_netlist, out_path = sys.argv[1:6]
    layout_nets = set(re.findall(r"\((\\?[^\s()]+)\s*\)", open(layout_netlist).read()))
    layout_nets = {clean(net) for net in layout_nets}
    old = Netlist(old_path)
    new = Netlist(new_path)
    sys.setrecursionlimit(100000)

    # Registers whose inputs differ on random values of the leaves, or that
    # are new. The equivalence check of the final netlist proves the rest.
    functions = logic.read_functions(liberty_path)
    width = 1 << 17
    old_values = logic.Evaluator(old, functions, width, "eco")
    new_values = logic.Evaluator(new, functions, width, "eco")
    changed = []
    added = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not new.is_register(name) or not master.startswith("sg13g2_"):
            continue
        if name not in old.cells:
            added.append(name)
            continue
        old_pins = old.cells[name][1]
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            if pin not in old_pins or new_values.value(net) != old_values.value(old_pins[pin]):
                changed.append((name, pin))

    # Old nets by structure, for reuse, and by value where the value is
    # neither rare nor nearly constant, so that two functions that agree on
    # every random pattern are taken as one (equivalence proves it later).
    old_by_signature = {}
    old_by_value = {}
    for net in old.driver:
        if net not in layout_nets:
            continue
        old_by_signature.setdefault(old.signature(net), net)
        name = old.driver[net][0]
        if old.is_leaf_cell(name) or old.cells[name][0].startswith("sg13g2_tie"):
            continue
        value = old_values.value(net)
        ones = bin(value).count("1")
        if width // 64 < ones < width - width // 64:
            old_by_value.setdefault(value, net)

    copied = {}
    reused = {}
    boundary = {}
    aliases = {}

    # synthesis buffers are not copied; the layout buffers for itself
    def visit(net):
        if net in copied or net in reused or net in boundary or net in aliases:
            return
        signature = new.signature(net)
        if signature[0] == "port":
            boundary[net] = ("port", signature[1])
            return
        if signature[0] == "reg":
            boundary[net] = ("reg", signature[1], signature[2])
            return
        if signature in old_by_signature and signature[0] != "tie":
            reused[net] = old_by_signature[signature]
            return
        value = new_values.value(net)
        if value in old_by_value:
            reused[net] = old_by_value[value]
            return
        name, _ = new.driver[net]
        master, pins = new.cells[name]
        if master.startswith("sg13g2_buf_"):
            aliases[net] = pins["A"]
            visit(pins["A"])
            return
        copied[net] = name
        for pin, source in new.cells[name][1].items():
            if pin not in OUTPUT_PINS:
                visit(source)

    for name, pin in changed:
        visit(new.cells[name][1][pin])
    for name in added:
        for pin, net in new.cells[name][1].items():
            if pin not in OUTPUT_PINS and pin != "CLK":
                visit(net)

    def reference(net):
        while net in aliases:
            net = aliases[net]
        if net in copied:
            return f"new {net}"
        if net in reused:
            return f"old {reused[net]}"
        kind = boundary[net]
        if kind[0] == "port":
            return f"port {kind[1]}"
        return f"reg {{{kind[1]}}} {kind[2]}"

    def tcl_word(text):
        return "{" + text + "}"

    with open(out_path, "w") as out:
        out.write("# generated by flow/eco/cones.py from\n")
        out.write(f"#   {old_path}\n#   {new_path}\n")
        out.write("set eco_changed {\n")
        for name, pin in changed:
            out.write(f"  {{{tcl_word(name)} {pin} {{{reference(new.cells[name][1][pin])}}}}}\n")
        out.write("}\nset eco_added {\n")
        for name in added:
            master, pins = new.cells[name]
            clock = new.signature(pins["CLK"])
            clock_name = clock[1] if clock[0] == "port" else "gated"
            connections = " ".join(
                f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                if pin not in OUTPUT_PINS and pin != "CLK")
            out.write(f"  {{{tcl_word(name)} {master} {clock_name} {{{connections}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for net, name in sorted(copied.items(), key=lambda item: item[1]):
            master, pins = new.cells[name]
            connections = " ".join(
                f"{pin} {{{reference(n) if pin not in OUTPUT_PINS else 'new ' + n}}}"
                for pin, n in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")

    print(f"changed register inputs {len(changed)}, added registers {len(added)}, "
          f"copied cells {len(set(copied.values()))}, reused nets {len(reused)}, "
          f"leaves {len(boundary)}")
    for name, pin in changed:
        print(f"  changed {name}/{pin}")
    for name in added:
        print(f"  added {name}")


if __name__ == "__main__":
    main()
