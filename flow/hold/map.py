#!/usr/bin/env python3
"""usage: map.py NETLIST.v DEF LIBERTY PLAN.tcl RECORD.csv NETS_REGULAR.txt NETS_FIXED.txt TAPS.txt LEF...

Maps the move-hold logic onto the spare cells of the routed top. Every
existing signal that the new logic reads is found by its function, by
evaluating the netlist over random vectors, and each new gate takes the
nearest unused spare of its type. Writes the edit as commands for edit.tcl,
the record of used spares, and the nets that the router must touch: those
that lose a pin are routed again, those that only gain one keep their
wiring and get a branch.
"""

import csv
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist as logic  # noqa: E402

WIDTH = 1 << 14
FANOUT_LIMIT = 8
FROZEN_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
FROZEN_VIAS = {"Via4", "TopVia1", "TopVia2"}

# spare types by function, as the cluster mix names them
SPARE_TYPE = {"buf4": "buf4", "nand2": "nand2", "nor2": "nor2", "inv": "inv", "and2": "and2", "or2": "or2",
              "mux2": "mux2", "a21oi": "aoi21", "o21ai": "oai21", "dff": "dff"}
SPARE_PINS = {"buf4": ("A", "X"), "nand2": ("A", "B", "Y"), "nor2": ("A", "B", "Y"), "inv": ("A", "Y"), "and2": ("A", "B", "X"),
              "or2": ("A", "B", "X"), "mux2": ("A0", "A1", "S", "X"), "a21oi": ("A1", "A2", "B1", "Y"),
              "o21ai": ("A1", "A2", "B1", "Y")}

# An operand marked earliest takes, of the nets that carry the signal, the
# one behind the fewest cells, since it is on a path without margin.
# The new gates in the order they are mapped, each with the pin that it
# drives and where it goes when not by the logic it reads: by its source
# (a driver for a long net), midway from its source toward a pin (a
# repeater), at a pin or by the register file. An operand is a role (an
# existing signal found by function), a gate's output, the HOLD flop's
# output (hold) or an existing pin's present net (net of CELL/PIN). A gate
# may drive an existing pin, which then leaves its present net.
GATES = [
    ("write_high_n", "nand2", {"A": "role write_word_high_zero", "B": "role write_word_bit3_n"}, None, None),
    ("write_high_idle", "or2", {"A": "role write_go_n", "B": "gate write_high_n"}, None, None),
    ("write7", "nor2", {"A": "gate write_high_idle", "B": "role write_word_low_seven_n"}, None, None),
    ("write7_n", "inv", {"A": "gate write7"}, None, None),
    ("write_hold", "nor2", {"A": "gate write7_n", "B": "role write_strobe0_n"}, None, None),
    ("hold_next", "mux2", {"A0": "hold", "A1": "role write_data0", "S": "gate write_hold"}, None, None),
    ("hold_d", "and2", {"A": "gate hold_next", "B": "role cfg_reset_n"}, "flop D", None),
    ("bresp_d", "and2", {"A": "net bresp D", "B": "gate write7_n"}, "bresp D", None),
    ("read7", "nor2", {"A": "role read_word7_high_n", "B": "role read_word7_low_n"}, None, None),
    ("rresp_okay_n", "a21oi", {"A1": "role read_taken", "A2": "gate read7", "B1": "net rresp okay"}, None, None),
    ("rresp_okay", "inv", {"A": "gate rresp_okay_n"}, "rresp okay", None),
    ("rdata0_id", "nand2", {"A": "net rdata0 value_n", "B": "role read_word0_n"}, None, None),
    ("rdata0_value_n", "a21oi", {"A1": "gate read7", "A2": "hold", "B1": "gate rdata0_id"}, "rdata0 value_n", None),
    ("moves_idle", "nor2", {"A": "role move_relay_valid", "B": "role move_port_valid"}, None, None),
    ("moves_idle_drive", "buf4", {"A": "gate moves_idle"}, None, "source"),
    ("moves_idle_repeat", "buf4", {"A": "gate moves_idle_drive"}, None, "toward rdata4 value_n"),
    ("holding_n", "nand2", {"A": "hold", "B": "gate moves_idle_repeat"}, None, "anchor"),
    ("rdata4_value_n", "o21ai", {"A1": "role read_word4_n", "A2": "gate holding_n", "B1": "net rdata4 value_n"},
     None, None),
    ("rdata4_value", "inv", {"A": "gate rdata4_value_n"}, "rdata4 value_n", None),
    ("hold_drive", "buf4", {"A": "hold"}, None, "source"),
    ("packer_left", "or2", {"A": "earliest dst_left_zero", "B": "gate hold_drive"}, "packer left", None),
]

SPARE_FUNCTION = {}

# the RTL signal that each new gate carries, for the record
RTL_SIGNAL = {
    "write_high_n": "write_word[9:3] != 0",
    "write_high_idle": "!(write_go && write_word[9:3] == 0)",
    "write7": "write_go && write_word == REG_CONTROL",
    "write7_n": "!(write_go && write_word == REG_CONTROL)",
    "write_hold": "write_hold",
    "hold_next": "write_hold ? write_data[0] : hold",
    "hold_d": "hold clear at rst_n (synchronous)",
    "bresp_d": "axil_bresp[1] OKAY for REG_CONTROL",
    "read7": "read_word == REG_CONTROL",
    "rresp_okay_n": "!(read OKAY), REG_CONTROL known",
    "rresp_okay": "axil_rresp[1] OKAY for REG_CONTROL",
    "rdata0_id": "read_value[0]: ID revision 3",
    "rdata0_value_n": "!read_value[0]: CONTROL.HOLD",
    "moves_idle": "!moves_formed",
    "moves_idle_drive": "!moves_formed, driver",
    "moves_idle_repeat": "!moves_formed, repeater",
    "hold_drive": "hold, driver toward move_possible",
    "holding_n": "!holding",
    "rdata4_value_n": "!read_value[4]",
    "rdata4_value": "read_value[4]: STATUS.HOLDING",
    "packer_left": "dst_left == 0 || hold (move_possible)",
    "hold": "hold (CONTROL.HOLD)",
}


def components(def_path):
    """placement of every component: name -> (master, x, y) in DEF units"""
    placed = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                placed[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return placed


def net_layers(def_path):
    """the wiring layers and via names of every routed net"""
    text = open(def_path).read()
    body = text[text.index("\nNETS "):text.index("END NETS")]
    layers = {}
    for entry in re.split(r";\s*\n", body)[1:]:
        words = entry.split()
        if len(words) < 2:
            continue
        found = set(re.findall(r"(?:ROUTED|FIXED|NEW) (\S+)", entry))
        found |= set(re.findall(r"\) (Via\w+|TopVia\w+)", entry))
        found |= {name.split("_")[0] for name in re.findall(r"\b(Via\d_\w+|TopVia\d_\w+)", entry)}
        layers[words[1].replace("\\", "")] = found
    return layers


def frozen(layers):
    return bool(layers & FROZEN_LAYERS) or any(layer.startswith(tuple(FROZEN_VIAS)) for layer in layers)


class Design:
    def __init__(self, netlist_path, def_path, liberty_path, lef_paths):
        functions, sequential = logic.read_liberty(liberty_path)
        self.netlist = logic.Netlist(netlist_path, functions, sequential, logic.read_lef_directions(lef_paths))
        self.placed = components(def_path)
        self.layers = net_layers(def_path)
        self.registers = {name: pins for name, (master, pins) in self.netlist.cells.items()
                          if master in sequential and "Q" in pins}

    def register(self, pattern):
        found = [name for name in self.registers if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise SystemExit(f"{len(found)} registers match {pattern}")
        return found[0]

    def register_bits(self, pattern, width):
        return [self.register(pattern.format(bit)) for bit in range(width)]

    def location(self, cell):
        return self.placed[cell][1:]

    def net_cells(self, net):
        cells = [cell for cell, _ in self.netlist.loads.get(net, [])]
        if net in self.netlist.driver:
            cells.append(self.netlist.driver[net][0])
        return [cell for cell in cells if cell in self.placed]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def word_leaves(_, rng, keys):
    """register word bits with their upper five bits mostly zero, so that
    the decodes of the register map are seen often"""
    values = [0] * len(keys)
    for vector in range(WIDTH):
        word = rng.randrange(32) if rng.random() < 0.9 else rng.randrange(1 << len(keys))
        for bit in range(len(keys)):
            if word >> bit & 1:
                values[bit] |= 1 << vector
    return dict(zip(keys, values))


def find_roles(design):
    netlist = design.netlist
    rng = random.Random(1)
    key = netlist.leaf_key
    regfile = r"u_regfile\.{}\$.*"
    held_word = [f"{name}/Q" for name in design.register_bits(regfile.format(r"aw_held_word\[{}\]"), 10)]
    leaves = logic.bus_leaves(netlist, rng, WIDTH)
    leaves["scan_en"] = 0
    leaves.update(word_leaves(design, rng, [key(f"axil_awaddr[{bit + 2}]") for bit in range(10)]))
    leaves.update(word_leaves(design, rng, [key(f"axil_araddr[{bit + 2}]") for bit in range(10)]))
    leaves.update(word_leaves(design, rng, held_word))
    evaluator = logic.Evaluator(netlist, WIDTH, 2, leaves)
    mask = evaluator.mask
    value = evaluator.value

    def q(pattern):
        return value(design.registers[design.register(pattern)]["Q"])

    # the write and read channels of the register file
    reset_n = q(r"u_reset_sync_cfg\.stage2_n\$.*")
    aw_held = q(regfile.format("aw_held"))
    w_held = q(regfile.format("w_held"))
    b_valid = q(regfile.format("axil_bvalid"))
    r_valid = q(regfile.format("axil_rvalid"))
    aw_taken = value("axil_awvalid") & reset_n & ~b_valid & ~aw_held
    w_taken = value("axil_wvalid") & reset_n & ~b_valid & ~w_held
    write_go = (aw_taken | aw_held) & (w_taken | w_held) & mask

    def write_side(held, port):
        return (held & w_held) | (port & ~w_held & mask)

    write_word = [(value(f"axil_awaddr[{bit + 2}]") & ~aw_held & mask)
                  | (q(regfile.format(rf"aw_held_word\[{bit}\]")) & aw_held) for bit in range(10)]
    read_word = [value(f"axil_araddr[{bit + 2}]") for bit in range(10)]

    def equals(bits, word, low=0, high=10):
        result = mask
        for bit in range(low, high):
            result &= bits[bit] if word >> bit & 1 else mask ^ bits[bit]
        return result

    # packer allocation terms
    def counter(pattern, width):
        result = 0
        for name in design.register_bits(pattern, width):
            result |= value(design.registers[name]["Q"])
        return result

    tag_valid = counter(r"u_tag_pool\.queue_count\[{}\]\$.*", 3)
    relay_skid = q(r"u_move_relay\.skid_valid\$.*")
    left_nonzero = counter(r"u_packer\.dst_left\[{}\]\$.*", 32)
    read_taken = value("axil_arvalid") & reset_n & ~r_valid & mask
    targets = {
        "write_word_high_zero": equals(write_word, 0, 4, 10),
        "write_word_bit3_n": mask ^ write_word[3],
        "write_word_low_seven_n": mask ^ equals(write_word, 7, 0, 3),
        "write_go_n": mask ^ write_go,
        "write_strobe0_n": mask ^ write_side(q(regfile.format(r"w_held_strb\[0\]")), value("axil_wstrb[0]")),
        "write_data0": write_side(q(regfile.format(r"w_held_data\[0\]")), value("axil_wdata[0]")),
        "cfg_reset_n": reset_n,
        "read_taken": read_taken,
        "read_taken_n": mask ^ read_taken,
        "read_word7_high_n": mask ^ (equals(read_word, 1 << 2, 2, 4) & equals(read_word, 0, 4, 8)),
        "read_word7_low_n": mask ^ (equals(read_word, 3, 0, 2) & equals(read_word, 0, 8, 10)),
        "read_word0_n": mask ^ equals(read_word, 0),
        "read_word4_n": mask ^ equals(read_word, 4),
        "move_relay_valid": q(r"u_move_relay\.out_valid\$.*"),
        "move_port_valid": q(r"u_move_port\.out_valid\$.*"),
        "move_relay_skid": relay_skid,
        "tag_ready": tag_valid & ~relay_skid & mask,
        "tag_valid_n": mask ^ tag_valid,
        "move_possible": tag_valid & ~relay_skid & left_nonzero & mask,
        "dst_left_zero": mask ^ left_nonzero,
    }
    for name, target in targets.items():
        ones = bin(target).count("1")
        if ones < 64 or ones > WIDTH - 64:
            raise SystemExit(f"role {name}: {ones} of {WIDTH} vectors are 1, too few to tell nets apart")

    roles = {name: [] for name in targets}
    by_value = {}
    for name, target in targets.items():
        by_value.setdefault(target, []).append(name)
    for net in sorted(set(netlist.driver) | set(netlist.loads)):
        if net in logic.CONSTANTS or not design.net_cells(net):
            continue
        try:
            signature = value(net)
        except SystemExit:
            continue
        for name in by_value.get(signature, []):
            roles[name].append(net)
    for name, nets in roles.items():
        if not nets:
            raise SystemExit(f"role {name}: no net carries it")
    return roles


def existing_pins(design):
    """the pins that the change re-drives, found from the changed registers"""
    netlist = design.netlist
    cells = netlist.cells

    def d_driver(pattern):
        net = design.registers[design.register(pattern)]["D"]
        return net, netlist.driver[net]

    pins = {}
    pins["bresp D"] = (design.register(r"u_regfile\.axil_bresp\[1\]\$.*"), "D")
    # rresp[1] = !(!Q & !read_taken | okay): okay is B1 of the a21oi at D
    _, (cell, _) = d_driver(r"u_regfile\.axil_rresp\[1\]\$.*")
    if cells[cell][0] != "sg13g2_a21oi_1":
        raise SystemExit(f"rresp[1] is driven by {cells[cell][0]}, not by the expected a21oi")
    pins["rresp okay"] = (cell, "B1")
    # rdata = !((value_n | !read_taken) & !(!read_taken & Q)): value_n is the
    # input of the o21ai at D that is not the read strobe
    for bit in (0, 4):
        _, (cell, _) = d_driver(rf"u_regfile\.axil_rdata\[{bit}\]\$.*")
        if cells[cell][0] != "sg13g2_o21ai_1":
            raise SystemExit(f"rdata[{bit}] is driven by {cells[cell][0]}, not by the expected o21ai")
        pins[f"rdata{bit} value_n"] = (cell, None)
    return pins


def main():
    netlist_path, def_path, liberty_path, plan_path, record_path, regular_path, fixed_path, taps_path = sys.argv[1:9]
    design = Design(netlist_path, def_path, liberty_path, sys.argv[9:])
    netlist = design.netlist
    roles = find_roles(design)
    pins = existing_pins(design)

    # the value inputs of the rdata o21ai cells, told apart from the read
    # strobe by function
    for key in ("rdata0 value_n", "rdata4 value_n"):
        cell, _ = pins[key]
        inputs = {pin: net for pin, net in netlist.cells[cell][1].items() if pin in ("A1", "A2")}
        values = [pin for pin, net in inputs.items() if net not in roles["read_taken_n"]]
        if len(values) != 1:
            raise SystemExit(f"{cell}: cannot tell the read strobe among {inputs}")
        pins[key] = (cell, values[0])

    # The hold term joins the AND that forms move_possible, on its input
    # from the destination count (dst_left != 0). HOLD comes from the north
    # on clk_cfg, and on this side it passes two inverters to the AND, where
    # on the other, tag_valid && move_ready, it would pass a buffer driving a
    # long net (timing record of the ECO). The inverter that drives the AND
    # has Metal5 wiring on its output, so the term goes in at its input,
    # where the count arrives as dst_left == 0: a spare OR of that and HOLD.
    gates = {netlist.driver[net][0] for net in roles["move_possible"] if net in netlist.driver}
    gates = [cell for cell in gates if not netlist.cells[cell][0].startswith("sg13g2_buf")]
    if len(gates) != 1:
        raise SystemExit(f"{len(gates)} gates form move_possible: {gates}")
    ready = [pin for pin, net in netlist.cells[gates[0]][1].items() if net in roles["tag_ready"]]
    left = [pin for pin in netlist.cells[gates[0]][1] if pin in ("A", "B") and pin not in ready]
    if len(ready) != 1 or len(left) != 1:
        raise SystemExit(f"{gates[0]}: no single input from tag_valid && move_ready")
    cell, pin = gates[0], left[0]
    while frozen(design.layers.get(netlist.cells[cell][1][pin], set())):
        cell = netlist.driver[netlist.cells[cell][1][pin]][0]
        if not netlist.cells[cell][0].startswith(("sg13g2_buf", "sg13g2_inv")):
            raise SystemExit(f"the dst_left != 0 net at {cell} has wiring on a frozen layer")
        pin = "A"
    if netlist.cells[cell][1][pin] not in roles["dst_left_zero"]:
        raise SystemExit(f"{cell}/{pin} does not read dst_left == 0")
    pins["packer left"] = (cell, pin)

    # the candidate joins for the timing record: the inputs of the AND and
    # of the buffers and inverters ahead of it on both sides, up to the first
    # logic gate
    taps = []
    for side in (left[0], ready[0]):
        cell, pin = gates[0], side
        while True:
            taps.append(f"{cell}/{pin}")
            driver = netlist.driver[netlist.cells[cell][1][pin]][0]
            master = netlist.cells[driver][0]
            inputs = [name for name in netlist.cells[driver][1] if name not in netlist.functions[master]]
            if not master.startswith(("sg13g2_buf", "sg13g2_inv")):
                taps += [f"{driver}/{name}" for name in inputs]
                break
            cell, pin = driver, "A"

    # spares by type, and the tie nets that may not lose a pin
    spares = {}
    for name, (master, x, y) in design.placed.items():
        match = re.fullmatch(r"spare_(c\d+)_(\w+?)_(\d+)", name)
        if match:
            spares.setdefault(match.group(2), []).append(name)
    blocked = set()
    for name in [cell for names in spares.values() for cell in names]:
        for pin, net in netlist.cells[name][1].items():
            if net.startswith("spare_") and frozen(design.layers.get(net, set())):
                blocked.add(name)

    used = {}
    gate_net = {}
    connections = []
    moved_pins = []
    record = []

    def operand_nets(operand):
        kind, _, name = operand.partition(" ")
        if kind == "role":
            return roles[name]
        if kind == "earliest":
            fewest = min(depth(net) for net in roles[name])
            return [net for net in roles[name] if depth(net) == fewest]
        if kind == "gate":
            return [gate_net[name]]
        if kind == "hold":
            return ["eco_hold_q"]
        if kind == "net":
            cell, pin = pins[name]
            return [netlist.cells[cell][1][pin]]
        raise SystemExit(f"unknown operand {operand}")

    levels = {}

    def depth(net):
        if net not in levels:
            if netlist.is_leaf(net):
                levels[net] = 0
            else:
                cell = netlist.driver[net][0]
                outputs = netlist.functions[netlist.cells[cell][0]]
                levels[net] = 1 + max((depth(source) for pin, source in netlist.cells[cell][1].items()
                                       if pin not in outputs), default=0)
        return levels[net]

    def usable(net):
        return net.startswith("eco_hold_") or not frozen(design.layers.get(net, set()))

    def centre(points):
        return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    # the HOLD flop sits by the register file's response flops
    anchor = centre([design.location(design.register(rf"u_regfile\.axil_bresp\[{bit}\]\$.*")) for bit in (0, 1)])
    flop = min((name for name in spares["dff"] if name not in blocked),
               key=lambda name: distance(design.location(name), anchor))
    used[flop] = "hold"
    flop_location = design.location(flop)
    source_at = {"eco_hold_q": flop_location}

    for name, function, inputs, drives, near in GATES:
        SPARE_FUNCTION[name] = function
        # Where the gate joins: the pin that it drives and the nearest cell
        # on each existing net that it reads. Logic between new gates alone
        # goes by the register file.
        target = None
        if drives:
            target = design.location(flop if drives == "flop D" else pins[drives][0])
        points = [target] if target else []
        for operand in inputs.values():
            cells = [cell for net in operand_nets(operand) if net not in source_at and usable(net)
                     for cell in design.net_cells(net)]
            if cells:
                points.append(min((design.location(cell) for cell in cells),
                                  key=lambda point: distance(point, target or anchor)))
        join = centre(points) if points else anchor
        first_source = source_at.get(operand_nets(next(iter(inputs.values())))[0])
        if near == "anchor":
            join = anchor
        elif near == "source":
            join = first_source
        elif near:
            place, key = near.split(" ", 1)
            join = design.location(pins[key][0])
            if place == "toward":
                join = centre([first_source, join])
        kind = SPARE_TYPE[function]
        candidates = [cell for cell in spares.get(kind, []) if cell not in used and cell not in blocked]
        if not candidates:
            raise SystemExit(f"{name}: no unused {kind} spare left")
        spare = min(candidates, key=lambda cell: distance(design.location(cell), join))
        used[spare] = name
        gate_net[name] = f"eco_hold_{name}"
        spare_at = design.location(spare)
        source_at[gate_net[name]] = spare_at

        # each role takes the carrying net nearest the spare
        joined = []
        for pin, operand in inputs.items():
            nets = [net for net in operand_nets(operand) if usable(net)]
            if not nets:
                raise SystemExit(f"{name}: every net for {operand} has wiring on a frozen layer")
            if operand.startswith(("role", "earliest")):
                net = min(nets, key=lambda net: min(distance(design.location(cell), spare_at)
                                                    for cell in design.net_cells(net)))
            else:
                net = nets[0]
            connections.append((spare, pin, net))
            if not net.startswith("eco_hold_"):
                joined.extend(design.location(cell) for cell in design.net_cells(net))
        output_pin = SPARE_PINS[function][-1]
        connections.append((spare, output_pin, gate_net[name]))
        if drives:
            cell, pin = (flop, "D") if drives == "flop D" else pins[drives]
            moved_pins.append((cell, pin, gate_net[name]))
            if cell != flop:
                joined.append(design.location(cell))
        # a gate between new gates alone joins the gate that drives it
        sources = [source_at[net] for operand in inputs.values() for net in operand_nets(operand)
                   if net in source_at and source_at[net] != spare_at]
        reach = min(distance(spare_at, point) for point in (joined or sources))
        record.append((spare, design.placed[spare][0], name, RTL_SIGNAL[name], reach / 1000.0))

    # the HOLD flop: D, clock leaf, scan link
    connections.append((flop, "Q", "eco_hold_q"))
    leaf = clock_leaf(design, flop_location)
    connections.append((flop, "CLK", leaf))
    after, scan_net, scan_enable = scan_link(design, flop_location)
    connections.append((flop, "SCD", scan_net))
    connections.append((flop, "SCE", scan_enable))
    moved_pins.append((after, "SCD", "eco_hold_q"))
    record.insert(0, (flop, design.placed[flop][0], "hold", RTL_SIGNAL["hold"],
                      distance(flop_location, anchor) / 1000.0))

    # nets that lose a pin are routed again; nets that only gain one keep
    # their wiring
    losing = set()
    gaining = set()
    for spare in used:
        for pin, net in netlist.cells[spare][1].items():
            if any(cell == spare and spare_pin == pin for cell, spare_pin, _ in connections) and net.startswith("spare_"):
                losing.add(net)
    for cell, pin, net in moved_pins:
        losing.add(netlist.cells[cell][1][pin])
    for _, _, net in connections:
        if not net.startswith("eco_hold_"):
            gaining.add(net)
    gaining -= losing
    for net in losing:
        if frozen(design.layers.get(net, set())):
            raise SystemExit(f"net {net} loses a pin and has wiring on a frozen layer")
    new_nets = sorted({net for _, _, net in connections if net.startswith("eco_hold_")})

    with open(plan_path, "w") as plan:
        for spare, function in used.items():
            plan.write(f"hold_use {spare}\n")
        for net in new_nets:
            plan.write(f"hold_new_net {net}\n")
        for spare, pin, net in connections:
            plan.write(f"hold_connect {spare} {pin} {tcl_word(net)}\n")
        for cell, pin, net in moved_pins:
            plan.write(f"hold_connect {tcl_word(cell)} {pin} {net}\n")
    with open(record_path, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["spare", "cluster", "cell", "gate", "rtl_signal", "distance_um"])
        for spare, master, name, signal, reach in record:
            writer.writerow([spare, spare.split("_")[1], master, name, signal, f"{reach:.1f}"])
    with open(regular_path, "w") as target:
        target.write("\n".join(sorted(losing) + new_nets) + "\n")
    with open(taps_path, "w") as target:
        for spare, name in used.items():
            if name.startswith("packer_left"):
                taps += [f"{spare}/{pin}" for pin in SPARE_PINS[SPARE_FUNCTION[name]][:-1]]
        target.write("\n".join(taps) + "\n")
    with open(fixed_path, "w") as target:
        target.write("\n".join(sorted(gaining)) + "\n")
    print(f"hold map: {len(used)} spares used, {len(new_nets)} new nets, {len(losing)} nets routed again, "
          f"{len(gaining)} tapped nets with a branch")
    for spare, master, name, signal, reach in record:
        print(f"  {spare:22s} {master:18s} {name:16s} {reach:7.1f} um")


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\[\]$\\ ]", text) else text


def clock_leaf(design, location):
    """the nearest leaf of the clk_cfg tree that takes one more sink within
    the fanout limit, and has no wiring on a frozen layer"""
    netlist = design.netlist
    leaves = []
    for net, loads in netlist.loads.items():
        if re.fullmatch(r"clknet_leaf_\d+_clk_cfg\w*", net) and len(loads) < FANOUT_LIMIT \
                and not frozen(design.layers.get(net, set())):
            reach = min(distance(design.location(cell), location) for cell in design.net_cells(net))
            leaves.append((reach, net))
    if not leaves:
        raise SystemExit("no clk_cfg leaf takes another sink")
    return min(leaves)[1]


def clock_leaves(design):
    return {net for net in design.netlist.loads if re.fullmatch(r"clknet_leaf_\d+_clk_cfg\w*", net)}


def scan_link(design, location):
    """the nearest clk_cfg scan flop whose scan input comes from another
    clk_cfg flop; the HOLD flop goes between the two"""
    netlist = design.netlist
    leaves = clock_leaves(design)
    links = []
    for name, pins in design.registers.items():
        if name.startswith("spare_") or pins.get("CLK") not in leaves or "SCD" not in pins:
            continue
        scan_net = pins["SCD"]
        source = netlist.driver.get(scan_net)
        if not source or source[1] != "Q" or design.registers.get(source[0], {}).get("CLK") not in leaves:
            continue
        if frozen(design.layers.get(scan_net, set())):
            continue
        links.append((distance(design.location(name), location), name, scan_net, pins["SCE"]))
    if not links:
        raise SystemExit("no scan link between two clk_cfg flops")
    return min(links)[1:]


if __name__ == "__main__":
    main()
