#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import numpy


class Unreadable(Exception):
    pass


# cell views
def read_lef(path, macros):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    macro = None
    pin = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO" and len(words) == 2:
            macro = {"name": words[1], "class": None, "size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            macro["pins"][words[1]] = pin
        elif keyword == "END" and len(words) == 2:
            if pin is not None and words[1] == pin["name"]:
                pin = None
            elif words[1] == macro["name"]:
                macro = None
        elif keyword == "CLASS" and pin is None:
            macro["class"] = " ".join(word for word in words[1:] if word != ";")
        elif keyword == "SIZE" and pin is None:
            match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed SIZE line")
            macro["size"] = (float(match.group(1)), float(match.group(2)))
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
    if macro is not None:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no END")


# layout
def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise Unreadable(f"{path}: no DESIGN or UNITS line")
    dbu = float(units.group(1))

    count, body = section(text, "COMPONENTS", path)
    components = {}
    statements = [statement.strip() for statement in body.split(";")]
    if statements[-1]:
        raise Unreadable(f"{path}: COMPONENTS ends in an unfinished statement")
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
    for statement in statements[:-1]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or (len(words) > 3 and words[3] != "+"):
            raise Unreadable(f"{path}: unparsed component '{statement[:80]}'")
        place = placement.search(statement)
        components[words[1]] = {
            "master": words[2],
            "x": int(place.group(1)) / dbu if place else None,
            "y": int(place.group(2)) / dbu if place else None,
            "orient": place.group(3) if place else None,
        }
    if len(components) != count:
        raise Unreadable(f"{path}: COMPONENTS gives {count} components, {len(components)} read")

    count, body = section(text, "NETS", path)
    nets = {}
    statements = [statement.strip() for statement in body.split(";")]
    if statements[-1]:
        raise Unreadable(f"{path}: NETS ends in an unfinished statement")
    for statement in statements[:-1]:
        head = re.split(r"\s\+\s|\s\+$", " " + statement + " ", maxsplit=1)[0].split()
        if len(head) < 2 or head[0] != "-" or (len(head) - 2) % 4:
            raise Unreadable(f"{path}: unparsed net '{statement[:80]}'")
        pins = []
        for start in range(2, len(head), 4):
            opening, owner, pin, closing = head[start:start + 4]
            if opening != "(" or closing != ")" or owner == "*":
                raise Unreadable(f"{path}: unparsed connection in net {head[1]}")
            pins.append((owner, pin))
        nets[head[1]] = pins
    if len(nets) != count:
        raise Unreadable(f"{path}: NETS gives {count} nets, {len(nets)} read")
    return design.group(1), components, nets


# planned clusters and their contents
def read_plan(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("#"):
        raise Unreadable(f"{path}: no comment line first")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != ["cluster", "x", "y", "source"]:
        raise Unreadable(f"{path}: header is not cluster,x,y,source")
    plan = {}
    for number, row in enumerate(rows[1:], 3):
        if not row:
            continue
        try:
            name, x, y, source = row
            plan[name] = (float(x), float(y))
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line")
        if not re.fullmatch(r"[A-Za-z0-9]+", name):
            raise Unreadable(f"{path}:{number}: cluster name '{name}'")
    if not plan:
        raise Unreadable(f"{path}: no cluster")
    return plan


def read_mix(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ["function", "master", "count", "inputs"]:
        raise Unreadable(f"{path}: header is not function,master,count,inputs")
    mix = {}
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        try:
            function, master, count, inputs = row
            ties = dict(item.split("=") for item in inputs.split())
            mix[function] = {"master": master, "count": int(count),
                             "inputs": {pin: int(level) for pin, level in ties.items()}}
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line")
        if not re.fullmatch(r"[a-z0-9]+", function) or set(ties.values()) - {"0", "1"}:
            raise Unreadable(f"{path}:{number}: unparsed line")
    for tie in ("tiehi", "tielo"):
        if tie not in mix or mix[tie]["inputs"]:
            raise Unreadable(f"{path}: no {tie} row without inputs")
    return mix


def read_used(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    rows = list(csv.reader(lines))
    if not rows or "spare" not in rows[0]:
        raise Unreadable(f"{path}: header has no spare column")
    column = rows[0].index("spare")
    used = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != len(rows[0]) or not row[column]:
            raise Unreadable(f"{path}:{number}: unparsed line")
        if row[column] in used:
            raise Unreadable(f"{path}:{number}: {row[column]} is listed twice")
        used.append(row[column])
    if not used:
        raise Unreadable(f"{path}: no spare listed")
    return used


def such_as(items, limit=4):
    items = sorted(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def check(arguments):
    macros = {}
    for path in arguments.lef:
        read_lef(path, macros)
    plan = read_plan(arguments.plan)
    mix = read_mix(arguments.mix)
    design, components, nets = read_def(arguments.def_path)
    used = read_used(arguments.used) if arguments.used else None
    listed = set(used or ())
    scope = " of unused spares" if used is not None else ""
    results = []

    def result(passed, text):
        results.append(passed)
        print(("PASS  " if passed else "FAIL  ") + text)

    for name, component in components.items():
        master = macros.get(component["master"])
        if master is None or master["size"] is None or master["class"] is None:
            raise Unreadable(f"no LEF gives the class and size of {component['master']} ({name})")
    for function, row in mix.items():
        if row["master"] not in macros:
            raise Unreadable(f"no LEF gives master {row['master']} of {function} spares")

    # spares by name
    spare_name = re.compile(r"spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)")
    spares = {}
    found = {}
    unplanned = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = spare_name.fullmatch(name)
        if not match or match.group(1) not in plan or match.group(2) not in mix:
            unplanned.append(name)
            continue
        cluster, function, index = match.group(1), match.group(2), int(match.group(3))
        spares[name] = {"cluster": cluster, "function": function, **component}
        found.setdefault(cluster, {}).setdefault(function, set()).add(index)

    # clusters against the plan
    faults = 0
    for cluster, (x, y) in sorted(plan.items()):
        if cluster not in found:
            result(False, f"cluster {cluster} is missing, planned at ({x:.2f}, {y:.2f}) um")
            faults += 1
            continue
        for function, row in sorted(mix.items()):
            indexes = found[cluster].get(function, set())
            if indexes != set(range(row["count"])):
                result(False, f"cluster {cluster} holds {len(indexes)} {function} spares "
                              f"(indexes {sorted(indexes)}), where the mix gives {row['count']}")
                faults += 1
    if unplanned:
        result(False, f"{len(unplanned)} spare names outside the plan or the mix: {such_as(unplanned)}")
        faults += 1
    wrong_master = [f"{name} ({spare['master']})" for name, spare in spares.items()
                    if spare["master"] != mix[spare["function"]]["master"]]
    if wrong_master:
        result(False, f"{len(wrong_master)} spares of another master than the mix: {such_as(wrong_master)}")
        faults += 1
    unplaced = [name for name, spare in spares.items() if spare["x"] is None]
    if unplaced:
        result(False, f"{len(unplaced)} spares are not placed: {such_as(unplaced)}")
        faults += 1
    if not faults:
        cells = sum(row["count"] for row in mix.values())
        result(True, f"clusters: the {len(plan)} planned clusters of {design}, each with the mix's "
                     f"{cells} cells, and no other spare")
    strangers = [name for name in used or () if name not in spares]
    if strangers:
        result(False, f"used spares: {len(strangers)} names in {arguments.used} are no spare of {design}: "
                      f"{such_as(strangers)}")

    # centres
    def centre(component):
        width, height = macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] + width / 2, component["y"] + height / 2

    logic = []
    for name, component in components.items():
        master = macros[component["master"]]
        if ((name in spares and name not in listed) or name in unplanned or master["class"] != "CORE"
                or re.match(r"sg13g2_(fill|decap)_", component["master"])):
            continue
        if component["x"] is None:
            raise Unreadable(f"logic cell {name} is not placed")
        logic.append((name, *centre(component)))
    if not logic:
        raise Unreadable(f"no placed logic cell in {arguments.def_path}")
    logic_x = numpy.array([cell[1] for cell in logic])
    logic_y = numpy.array([cell[2] for cell in logic])

    # Distance rule. Once spares are used it describes the placement only, so
    # the reach left to the unused spares is printed and not judged.
    reach = []
    for function in mix:
        placed = [(name, *centre(spare)) for name, spare in sorted(spares.items())
                  if spare["function"] == function and spare["x"] is not None and name not in listed]
        if not placed and used is not None:
            reach.append((function, 0, None, "none left", ""))
            continue
        if not placed:
            result(False, f"distance to {function}: no {function} spare is placed")
            continue
        spare_x = numpy.array([spare[1] for spare in placed])
        spare_y = numpy.array([spare[2] for spare in placed])
        distance = (numpy.abs(logic_x[:, None] - spare_x[None, :])
                    + numpy.abs(logic_y[:, None] - spare_y[None, :]))
        nearest = distance.min(axis=1)
        worst = int(nearest.argmax())
        cell, x, y = logic[worst]
        if used is not None:
            reach.append((function, len(placed), nearest[worst], placed[int(distance[worst].argmin())][0],
                          f"{cell} at ({x:.1f}, {y:.1f}) um"))
            continue
        result(nearest[worst] <= arguments.distance,
               f"distance to {function}: {nearest[worst]:.1f} um at most, from {cell} at "
               f"({x:.1f}, {y:.1f}) um to {placed[int(distance[worst].argmin())][0]}, "
               f"limit {arguments.distance:g} um")

    if used is not None:
        print(f"      reach left to the unused spares, not judged ({arguments.distance:g} um at placement):")
        print(f"      {'function':<9} {'unused':>6} {'reach um':>9}  {'':<4}  {'nearest unused':<20} logic cell")
        for function, count, distance, spare, cell in reach:
            over = "over" if distance is not None and distance > arguments.distance else ""
            figure = f"{distance:.1f}" if distance is not None else "-"
            print(f"      {function:<9} {count:>6} {figure:>9}  {over:<4}  {spare:<20} {cell}")

    # SRAM halos and lane keep-outs
    def box(component):
        width, height = macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    blocks = [(name, box(component)) for name, component in components.items()
              if macros[component["master"]]["class"].startswith("BLOCK") and component["x"] is not None]
    intruders = []
    for name, spare in sorted(spares.items()):
        if spare["x"] is None:
            continue
        left, bottom, right, top = box(spare)
        for block, (block_left, block_bottom, block_right, block_top) in blocks:
            if (left < block_right + arguments.halo and right > block_left - arguments.halo
                    and bottom < block_top + arguments.halo and top > block_bottom - arguments.halo):
                intruders.append(f"{name} by {block}")
    if intruders:
        result(False, f"keep-outs: {len(intruders)} spares within {arguments.halo:g} um of a macro: "
                      f"{such_as(intruders, 3)}")
    else:
        result(True, f"keep-outs: every spare at least {arguments.halo:g} um from each of the "
                     f"{len(blocks)} macros (SRAM halos and lane keep-outs)")

    # connections of each spare pin
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def signal_pins(master):
        return {name: pin for name, pin in macros[master]["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}

    tie_level = {"tiehi": 1, "tielo": 0}
    tie_net_name = re.compile(r"spare_([A-Za-z0-9]+)_(tiehi|tielo)_(\d+)_net")
    idle = []
    untied = []
    tied = 0
    connected = []
    open_pins = 0
    flop_faults = []
    flops = 0
    for name, spare in sorted(spares.items()):
        function = spare["function"]
        row = mix[function]
        pins = signal_pins(spare["master"])
        if function in tie_level:
            continue
        inputs = {pin for pin, view in pins.items() if view["direction"] == "INPUT"}
        if function != "diode" and inputs != set(row["inputs"]):
            raise Unreadable(f"{spare['master']} has inputs {sorted(inputs)}, "
                             f"the mix ties {sorted(row['inputs'])} for {function}")

        # a used spare must drive logic from at least one input off its tie net
        if name in listed:
            live = set()
            opened = []
            kept = 0
            for pin in sorted(pins):
                net = pin_net.get((name, pin))
                tie = bool(tie_net_name.fullmatch(net or ""))
                if tie and pin in row["inputs"]:
                    kept += 1
                    continue
                if net and len(nets[net]) > 1 and not tie:
                    live.add(pin)
                else:
                    opened.append(pin)
            if kept and not live & inputs:
                idle.append(f"{name} (every input still tied)")
            elif opened or not live & inputs:
                idle.append(f"{name} ({', '.join(opened) or 'no input'} on no net of the logic)")
            continue
        for pin in sorted(pins):
            net = pin_net.get((name, pin))
            if pin in row["inputs"]:
                match = tie_net_name.fullmatch(net or "")
                wanted = "tiehi" if row["inputs"][pin] else "tielo"
                if not match or match.group(1) != spare["cluster"] or match.group(2) != wanted:
                    untied.append(f"{name}/{pin} on {net or 'no net'}, where a {wanted} net of "
                                  f"{spare['cluster']} belongs")
                else:
                    tied += 1
            elif net and len(nets[net]) > 1:
                connected.append(f"{name}/{pin} on {net}")
            else:
                open_pins += 1
        if function == "dff":
            flops += 1
            for pin in ("CLK", "SCD", "SCE"):
                if not tie_net_name.fullmatch(pin_net.get((name, pin)) or ""):
                    flop_faults.append(f"{name}/{pin} on {pin_net.get((name, pin)) or 'no net'}")
            if "Q" not in pins:
                raise Unreadable(f"{spare['master']} has no pin Q")
            net = pin_net.get((name, "Q"))
            if net and len(nets[net]) > 1:
                flop_faults.append(f"{name}/Q on {net}")
    if used is not None and idle:
        result(False, f"used spares: {len(idle)} of {len(used)} listed not in use: {such_as(idle, 3)}")
    elif used is not None:
        result(True, f"used spares: {len(used) - len(strangers)} listed, each with its outputs and at least "
                     f"one input on nets of the logic")
    if untied:
        result(False, f"spare inputs{scope}: {len(untied)} not tied as the mix gives: {such_as(untied, 3)}")
    elif not tied:
        result(False, f"spare inputs{scope}: none found")
    else:
        result(True, f"spare inputs{scope}: {tied}, each on a tie net of its own cluster at the mix's level")
    if connected:
        result(False, f"spare outputs{scope}: {len(connected)} connected: {such_as(connected, 3)}")
    elif not open_pins:
        result(False, f"spare outputs{scope}: none found")
    else:
        result(True, f"spare outputs and diode pins{scope}: {open_pins}, each open")
    if flop_faults:
        result(False, f"spare flops{scope}: {len(flop_faults)} pins on a clock tree or scan chain: "
                      f"{such_as(flop_faults, 3)}")
    elif not flops:
        result(False, f"spare flops{scope}: none found")
    else:
        result(True, f"spare flops{scope}: {flops}, off the clock trees and scan chains "
                     f"(CLK, SCD and SCE tied, Q open)")

    # tie nets
    tie_faults = []
    loads = []
    for net, pins in sorted(nets.items()):
        if not net.startswith("spare_"):
            continue
        match = tie_net_name.fullmatch(net)
        if not match or match.group(1) not in plan:
            tie_faults.append(f"{net} is named as no tie net of a planned cluster")
            continue
        cluster, tie = match.group(1), match.group(2)
        driver = net[:-len("_net")]
        drivers = [pin for pin in pins if pin[0] in spares and spares[pin[0]]["function"] in tie_level]
        output = list(signal_pins(mix[tie]["master"]))
        if drivers != [(driver, output[0])] or driver not in spares or len(output) != 1:
            tie_faults.append(f"{net} is not driven by {driver} alone")
        strangers = [f"{owner}/{pin}" for owner, pin in pins if (owner, pin) not in drivers and (
            owner not in spares or spares[owner]["cluster"] != cluster
            or pin not in mix[spares[owner]["function"]]["inputs"])]
        if strangers:
            tie_faults.append(f"{net} reaches {such_as(strangers, 2)}, outside the spare inputs of {cluster}")
        loads.append((len(pins) - len(drivers), net))
        if loads[-1][0] > arguments.fanout:
            tie_faults.append(f"{net} drives {loads[-1][0]} loads")
    for name, spare in sorted(spares.items()):
        if spare["function"] not in tie_level:
            continue
        for pin in signal_pins(spare["master"]):
            net = pin_net.get((name, pin))
            if net and net != f"{name}_net":
                tie_faults.append(f"{name}/{pin} drives {net}, not {name}_net")
    if tie_faults:
        for text in tie_faults:
            result(False, f"tie net {text}")
    elif not loads:
        result(False, "tie nets: none found")
    else:
        most, net = max(loads)
        result(True, f"tie nets: {len(loads)}, each driven by its own tie cell, at most {most} loads "
                     f"({net}), limit {arguments.fanout}")

    failed = results.count(False)
    if failed:
        print(f"spare check of {design} failed on {failed} of {len(results)} items")
        return 1
    print(f"spare check of {design} passed on {len(results)} items")
    return 0


def main():
    parser = argparse.ArgumentParser(description="spare cells of a placed level against their plan")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--distance", type=float, default=200.0)
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--used", help="list of the spares that an ECO has used (column spare)")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except Unreadable as error:
        print(f"FAIL  {error}")
        print("spare check could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
