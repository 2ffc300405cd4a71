#!/usr/bin/env python3
"""usage: map.py NETLIST.v DEF LIBERTY PLAN.tcl RECORD.csv NETS_REGULAR.txt NETS_FIXED.txt LEF...

Maps the range strobe term onto spare cells of a routed top: RANGE_WRITTEN
is set only by a range write that selects a byte. Its register's next state
becomes

    d = d_start & (range_written | write_strb != 0)

which equals the start's next state except for a range write without a
strobe, after which the register keeps its value (a commit, the only write
that clears it, never selects DST_BASE or DST_COUNT). Each strobe is found
by its function over random vectors, in either polarity, and each new gate
takes the nearest unused spare of its type. The outputs are those of the
move hold's map, for the same edit, route and splice stages.
"""

import csv
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "hold"))
import map as hold_map  # noqa: E402
import netlist as logic  # noqa: E402

PREFIX = "eco_strobe_"
SPARE_PINS = {"mux2": ("A0", "A1", "S", "X"), "or2": ("A", "B", "X"), "nand2": ("A", "B", "Y"), "nor2": ("A", "B", "Y"), "inv": ("A", "Y"), "and2": ("A", "B", "X"),
              "oai21": ("A1", "A2", "B1", "Y")}
RTL_SIGNAL = {
    "none01": "!(write_strb[0] || write_strb[1])",
    "none23": "!(write_strb[2] || write_strb[3])",
    "any": "write_strb != 0",
    "next_n": "!(d_start && (range_written || write_strb != 0))",
    "none": "write_strb == 0",
    "keep": "range_written || write_strb != 0",
    "next": "range_written next state",
}


def find_operands(design, flop):
    """nets carrying write_strb[b], and those carrying its inverse, and the
    nets that can stand for range_written (see below)"""
    netlist = design.netlist
    rng = random.Random(3)
    regfile = r"u_regfile\.{}\$.*"
    held_word = [f"{name}/Q" for name in design.register_bits(regfile.format(r"aw_held_word\[{}\]"), 10)]
    leaves = logic.bus_leaves(netlist, rng, hold_map.WIDTH)
    leaves["scan_en"] = 0
    leaves.update(hold_map.word_leaves(design, rng, [netlist.leaf_key(f"axil_awaddr[{bit + 2}]") for bit in range(10)]))
    leaves.update(hold_map.word_leaves(design, rng, held_word))
    evaluator = logic.Evaluator(netlist, hold_map.WIDTH, 4, leaves)
    mask = evaluator.mask
    value = evaluator.value

    def q(pattern):
        return value(design.registers[design.register(regfile.format(pattern))]["Q"])

    # a range write: DST_BASE or DST_COUNT taken with its data
    reset_n = value(design.registers[design.register(r"u_reset_sync_cfg\.stage2_n\$.*")]["Q"])
    aw_held = q("aw_held")
    w_held = q("w_held")
    b_valid = q("axil_bvalid")
    aw_taken = value("axil_awvalid") & reset_n & ~b_valid & ~aw_held
    w_taken = value("axil_wvalid") & reset_n & ~b_valid & ~w_held
    write_go = (aw_taken | aw_held) & (w_taken | w_held) & mask
    words = [(value(f"axil_awaddr[{bit + 2}]") & ~aw_held & mask) | (value(held_word[bit]) & aw_held)
             for bit in range(10)]

    def equals(number):
        result = mask
        for bit in range(10):
            result &= words[bit] if number >> bit & 1 else mask ^ words[bit]
        return result

    range_write = write_go & (equals(1) | equals(2))
    targets = {}
    for bit in range(4):
        strobe = (q(rf"w_held_strb\[{bit}\]") & w_held) | (value(f"axil_wstrb[{bit}]") & ~w_held & mask)
        targets[(bit, 1)] = strobe
        targets[(bit, 0)] = mask ^ strobe
    any_strobe = 0
    for bit in range(4):
        any_strobe |= targets[(bit, 1)]
    d_start = value(design.registers[flop]["D"])
    written = value(design.registers[flop]["Q"])
    if bin(range_write).count("1") < 64:
        raise SystemExit("too few vectors with a range write to tell nets apart")
    for bit in range(4):
        targets[("port", bit, 1)] = value(f"axil_wstrb[{bit}]")
        targets[("held", bit, 1)] = q(rf"w_held_strb\[{bit}\]")
    targets[("w_held", 1)] = w_held
    targets[("w_held", 0)] = mask ^ w_held
    by_value = {}
    for key, target in targets.items():
        by_value.setdefault(target, []).append(key)
    found = {key: [] for key in targets}
    for net in sorted(set(netlist.driver) | set(netlist.loads)):
        # a port meets its input buffer first, so only driven nets are taken
        if net in logic.CONSTANTS or not design.net_cells(net) or net not in netlist.driver:
            continue
        try:
            signature = value(net)
        except SystemExit:
            continue
        for key in by_value.get(signature, []):
            found[key].append(net)

        # a net that carries a strobe at every range write will do where the
        # term only acts at range writes, which the final evaluation shows
        for bit in range(4):
            for polarity in (1, 0):
                if (signature ^ targets[(bit, polarity)]) & range_write == 0:
                    found.setdefault(("range", bit, polarity), []).append(net)

        # A net N stands for range_written when it equals it at every range
        # write and the start's next state implies N or a strobe outside
        # range writes, so that d_start & (N | strobe) is the mended next
        # state. The register's own output is one; a gate on it that
        # is free of the frozen layers can be another.
        for polarity, carried in ((1, signature), (0, mask ^ signature)):
            if (carried ^ written) & range_write == 0 and d_start & ~carried & ~any_strobe & ~range_write & mask == 0:
                found.setdefault(("written", polarity), []).append(net)
    found.setdefault(("written", 1), [])
    found.setdefault(("written", 0), [])
    mended = (range_write & (any_strobe | written)) | (~range_write & d_start & mask)
    return found, evaluator, any_strobe, mended


def pin_edits(design, evaluator, any_strobe, mended, flop, usable, depth=4):
    """single input pins in the next state's cone whose net, ANDed with
    write_strb != 0 or ORed with write_strb == 0, gives the mended next
    state, nearest the register first"""
    netlist = design.netlist
    mask = evaluator.mask
    d_start = design.registers[flop]["D"]
    cone = {}
    frontier = [(flop, 0)]
    while frontier:
        cell, level = frontier.pop(0)
        if cell in cone:
            continue
        cone[cell] = level
        master, pins = netlist.cells[cell]
        outputs = netlist.functions.get(master, {})
        for pin, net in pins.items():
            if pin in outputs or (cell == flop and pin != "D") or level >= depth:
                continue
            driver = netlist.driver.get(net)
            if driver and not netlist.is_leaf(net):
                frontier.append((driver[0], level + 1))
    cone_nets = {net for cell in cone if cell != flop for pin, net in netlist.cells[cell][1].items()
                 if netlist.driver.get(net) == (cell, pin)}

    def evaluate(edit_cell, edit_pin, edit_value):
        memo = {}

        def net_value(net, reader, reader_pin):
            if (reader, reader_pin) == (edit_cell, edit_pin):
                return edit_value
            if net not in cone_nets:
                return evaluator.value(net)
            if net not in memo:
                cell, pin = netlist.driver[net]
                master, pins = netlist.cells[cell]
                outputs = netlist.functions[master]
                values = {name: net_value(source, cell, name) for name, source in pins.items() if name not in outputs}
                memo[net] = eval(evaluator.compiled[master][pin], {"MASK": mask, "v": values}) & mask
            return memo[net]

        return net_value(d_start, flop, "D")

    # an edit may change no net that a cell outside the cone reads
    def private(cell):
        if cell == flop:
            return True
        output = [net for pin, net in netlist.cells[cell][1].items() if netlist.driver.get(net) == (cell, pin)]
        return all(all(reader in cone and private(reader) for reader, _ in netlist.loads.get(net, []))
                   for net in output)

    edits = []
    for cell, level in sorted(cone.items(), key=lambda item: item[1]):
        master, pins = netlist.cells[cell]
        outputs = netlist.functions.get(master, {})
        if not private(cell):
            continue
        for pin, net in sorted(pins.items()):
            if pin in outputs or (cell == flop and pin != "D") or not usable(net) or net in logic.CONSTANTS:
                continue
            if cell != flop and master not in evaluator.compiled:
                continue
            start = evaluator.value(net)
            for mode, edited in (("and_any", start & any_strobe), ("or_none", start | (mask ^ any_strobe))):
                if evaluate(cell, pin, edited) == mended:
                    edits.append((level, cell, pin, net, mode))
    return edits, evaluate


def main():
    netlist_path, def_path, liberty_path, plan_path, record_path, regular_path, fixed_path = sys.argv[1:8]
    design = hold_map.Design(netlist_path, def_path, liberty_path, sys.argv[8:])
    netlist = design.netlist
    layers = design.layers

    def usable(net):
        return net.startswith(PREFIX) or not hold_map.frozen(layers.get(net, set()))

    flop = design.register(r"u_regfile\.range_written\$.*")
    pins = design.registers[flop]
    d_start, written = pins["D"], pins["Q"]
    if not usable(d_start):
        raise SystemExit(f"{d_start} at {flop} has wiring on a frozen layer")

    found, evaluator, any_strobe, mended = find_operands(design, flop)

    def carried(key):
        return [net for net in found.get(key, []) if usable(net)]

    # Each strobe in the polarity that a usable net carries, true first. A
    # strobe whose every net is wired on a frozen layer is formed again from
    # the port and the held copy, as the register file chooses them.
    gates = []
    operands = []
    for bit in range(4):
        if carried((bit, 1)):
            operands.append((bit, 1, ("nets", carried((bit, 1)))))
        elif carried((bit, 0)):
            operands.append((bit, 0, ("nets", carried((bit, 0)))))
        elif carried(("range", bit, 1)):
            operands.append((bit, 1, ("nets", carried(("range", bit, 1)))))
        elif carried(("range", bit, 0)):
            operands.append((bit, 0, ("nets", carried(("range", bit, 0)))))
        elif carried(("port", bit, 1)) and carried(("held", bit, 1)) and (carried(("w_held", 1)) or carried(("w_held", 0))):
            chosen = ("nets", carried(("w_held", 1)) or carried(("w_held", 0)))
            port, held = ("nets", carried(("port", bit, 1))), ("nets", carried(("held", bit, 1)))
            if not carried(("w_held", 1)):
                port, held = held, port
            gates.append((f"strobe{bit}", "mux2", {"A0": port, "A1": held, "S": chosen}))
            RTL_SIGNAL[f"strobe{bit}"] = f"write_strb[{bit}]"
            operands.append((bit, 1, ("gate", f"strobe{bit}")))
        else:
            raise SystemExit(f"no usable net carries write_strb[{bit}] or its sources")
    print("strobe map: strobes " + " ".join(f"{bit}:{'true' if true else 'inverted'}:{spec[0]}"
                                            for bit, true, spec in operands))

    # The pair terms are !(s0 | s1) and !(s2 | s3): a NOR of true strobes, an
    # AND of inverted ones, and a NOR behind an inverter where they differ.
    for name, (first, second) in (("none01", operands[0:2]), ("none23", operands[2:4])):
        if first[1] and second[1]:
            gates.append((name, "nor2", {"A": first[2], "B": second[2]}))
        elif not first[1] and not second[1]:
            gates.append((name, "and2", {"A": first[2], "B": second[2]}))
        else:
            true, inverted = (first, second) if first[1] else (second, first)
            gates.append((f"{name}_true", "inv", {"A": inverted[2]}))
            RTL_SIGNAL[f"{name}_true"] = f"write_strb[{inverted[0]}]"
            gates.append((name, "nor2", {"A": true[2], "B": ("gate", f"{name}_true")}))

    # The term goes in at one pin of the next state's cone where that is
    # enough (the set term alone), else at the register's D with a net that
    # stands for its value.
    edits, evaluate = pin_edits(design, evaluator, any_strobe, mended, flop, usable)
    written = None
    for polarity in (1, 0):
        if carried(("written", polarity)):
            written = (polarity, carried(("written", polarity)))
            break
    moved_pins = []
    if edits:
        level, cell, pin, net, mode = edits[0]
        print(f"strobe map: {len(edits)} single-pin joins, taken {cell}/{pin} ({mode}, level {level})")
        if mode == "and_any":
            gates += [
                ("any", "nand2", {"A": ("gate", "none01"), "B": ("gate", "none23")}),
                ("join", "and2", {"A": ("nets", [net]), "B": ("gate", "any")}),
            ]
        else:
            gates += [
                ("none", "and2", {"A": ("gate", "none01"), "B": ("gate", "none23")}),
                ("join", "or2", {"A": ("nets", [net]), "B": ("gate", "none")}),
            ]
        RTL_SIGNAL["join"] = f"{cell}/{pin} with the strobe term"
        moved_pins.append((cell, pin, PREFIX + "join"))
        target_cell = cell
    elif written is None:
        raise SystemExit("no single pin takes the strobe term, and no usable net stands for range_written")
    elif written[0]:
        gates += [
            ("any", "nand2", {"A": ("gate", "none01"), "B": ("gate", "none23")}),
            ("next_n", "oai21", {"A1": ("gate", "any"), "A2": ("nets", written[1]), "B1": ("nets", [d_start])}),
            ("next", "inv", {"A": ("gate", "next_n")}),
        ]
    else:
        gates += [
            ("none", "and2", {"A": ("gate", "none01"), "B": ("gate", "none23")}),
            ("keep", "nand2", {"A": ("gate", "none"), "B": ("nets", written[1])}),
            ("next", "and2", {"A": ("gate", "keep"), "B": ("nets", [d_start])}),
        ]
    if not edits:
        moved_pins.append((flop, "D", PREFIX + "next"))
        target_cell = flop
    target_at = design.location(target_cell)

    # spares by type, less those already in use and those whose tie nets
    # are wired on a frozen layer
    spares = {}
    for name in design.placed:
        match = re.fullmatch(r"spare_(c\d+)_(\w+?)_(\d+)", name)
        if match and name in netlist.cells:
            spares.setdefault(match.group(2), []).append(name)
    free = set()
    for names in spares.values():
        for name in names:
            master, cell_pins = netlist.cells[name]
            outputs = netlist.functions.get(master, {})
            inputs = [net for pin, net in cell_pins.items() if pin not in outputs]
            if all(net.startswith("spare_") and usable(net) for net in inputs) \
                    and not any(pin in outputs for pin in cell_pins):
                free.add(name)

    # spares whose pins the router found shut in by the start's wiring
    free -= set(os.environ.get("STROBE_SPARES_AVOID", "").split())

    losing_pins = {netlist.cells[cell][1][pin] for cell, pin, _ in moved_pins}
    added = {}
    used = {}
    gate_net = {}
    source_at = {}
    connections = []
    record = []
    for name, kind, inputs in gates:
        points = []
        if name in ("next", "join"):
            points.append(target_at)
        for role, operand in inputs.values():
            if role == "gate":
                points.append(source_at[gate_net[operand]])
            else:
                points.append(min((design.location(cell) for net in operand for cell in design.net_cells(net)),
                                  key=lambda point: hold_map.distance(point, target_at)))
        join = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        candidates = [cell for cell in spares.get(kind, []) if cell in free and cell not in used]
        if not candidates:
            raise SystemExit(f"{name}: no unused {kind} spare left")
        spare = min(candidates, key=lambda cell: hold_map.distance(design.location(cell), join))
        used[spare] = name
        spare_at = design.location(spare)
        gate_net[name] = PREFIX + name
        source_at[gate_net[name]] = spare_at

        reach = []
        for pin, (role, operand) in inputs.items():
            if role == "gate":
                net = gate_net[operand]
                reach.append(hold_map.distance(spare_at, source_at[net]))
            else:
                # a net that only gains a pin must stay within the fanout limit
                within = [net for net in operand if net in losing_pins
                          or len(netlist.loads.get(net, [])) + added.get(net, 0) < hold_map.FANOUT_LIMIT]
                if not within:
                    raise SystemExit(f"{name}: every net for pin {pin} has {hold_map.FANOUT_LIMIT} loads already")
                net = min(within, key=lambda net: min(hold_map.distance(design.location(cell), spare_at)
                                                      for cell in design.net_cells(net)))
                added[net] = added.get(net, 0) + 1
                reach.append(min(hold_map.distance(design.location(cell), spare_at) for cell in design.net_cells(net)))
            connections.append((spare, pin, net))
        connections.append((spare, SPARE_PINS[kind][-1], gate_net[name]))
        if name in ("next", "join"):
            reach.append(hold_map.distance(spare_at, target_at))
        record.append((spare, design.placed[spare][0], name, RTL_SIGNAL[name], max(reach) / 1000.0))

    # the mapped gates on the chosen nets must give the mended next state
    mask = evaluator.mask
    functions = {"nor2": lambda v: ~(v["A"] | v["B"]), "and2": lambda v: v["A"] & v["B"],
                 "nand2": lambda v: ~(v["A"] & v["B"]), "or2": lambda v: v["A"] | v["B"],
                 "inv": lambda v: ~v["A"], "mux2": lambda v: (v["A1"] & v["S"]) | (v["A0"] & ~v["S"]),
                 "oai21": lambda v: ~((v["A1"] | v["A2"]) & v["B1"])}
    mapped = {}
    for name, kind, _ in gates:
        spare = next(cell for cell, gate in used.items() if gate == name)
        inputs = {pin: mapped[net] if net.startswith(PREFIX) else evaluator.value(net)
                  for cell, pin, net in connections if cell == spare and pin != SPARE_PINS[kind][-1]}
        mapped[gate_net[name]] = functions[kind](inputs) & mask
    cell, pin, net = moved_pins[0]
    result = mapped[net] if cell == flop else evaluate(cell, pin, mapped[net])
    if result != mended:
        raise SystemExit("the mapped term does not give the mended next state")
    print("strobe map: the mapped term gives the mended next state on every vector")

    # nets that lose a pin are routed again; nets that only gain one keep
    # their wiring and get a branch
    losing = {net for spare in used for pin, net in netlist.cells[spare][1].items()
              if net.startswith("spare_") and any(cell == spare and name == pin for cell, name, _ in connections)}
    losing |= {netlist.cells[cell][1][pin] for cell, pin, _ in moved_pins}
    gaining = {net for _, _, net in connections if not net.startswith(PREFIX)} - losing
    for net in losing | gaining:
        if not usable(net):
            raise SystemExit(f"net {net} changes and has wiring on a frozen layer")
    new_nets = sorted({net for _, _, net in connections if net.startswith(PREFIX)})

    word = hold_map.tcl_word
    with open(plan_path, "w") as plan:
        for spare in used:
            plan.write(f"hold_use {spare}\n")
        for net in new_nets:
            plan.write(f"hold_new_net {net}\n")
        for spare, pin, net in connections:
            plan.write(f"hold_connect {spare} {pin} {word(net)}\n")
        for cell, pin, net in moved_pins:
            plan.write(f"hold_connect {word(cell)} {pin} {net}\n")
    with open(record_path, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["spare", "cluster", "cell", "gate", "rtl_signal", "distance_um"])
        for spare, master, name, signal, reach in record:
            writer.writerow([spare, spare.split("_")[1], master, name, signal, f"{reach:.1f}"])
    with open(regular_path, "w") as target:
        target.write("\n".join(sorted(losing) + new_nets) + "\n")
    with open(fixed_path, "w") as target:
        target.write("\n".join(sorted(gaining)) + "\n")
    print(f"strobe map: {flop}")
    print(f"strobe map: {len(used)} spares used, {len(new_nets)} new nets, {len(losing)} nets routed again, "
          f"{len(gaining)} tapped nets with a branch")
    for spare, master, name, signal, reach in record:
        print(f"  {spare:22s} {master:18s} {name:10s} {reach:7.1f} um")


if __name__ == "__main__":
    main()
