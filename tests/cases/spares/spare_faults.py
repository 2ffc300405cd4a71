#!/usr/bin/env python3
import argparse
import re
import sys


def statements(text, name):
    match = re.search(rf"^(\s*{name}\s+)(\d+)(\s*;\n)(.*?)(^\s*END\s+{name}\b)", text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section")
    entries = re.findall(r"\s*-\s.*?;\n", match.group(4), re.S)
    if "".join(entries) != match.group(4):
        sys.exit(f"{name} does not split into statements")
    return match, entries


def replace(text, match, entries):
    return (text[:match.start()] + match.group(1) + str(len(entries)) + match.group(3)
            + "".join(entries) + text[match.start(5):])


def name_of(entry):
    return entry.split()[1]


parser = argparse.ArgumentParser(description="a spared layout with one planted fault")
parser.add_argument("source")
parser.add_argument("target")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--remove-cluster", metavar="CLUSTER")
fault.add_argument("--untie", metavar="INSTANCE/PIN")
fault.add_argument("--connect", metavar="INSTANCE/PIN")
fault.add_argument("--move-wire", action="store_true")
fault.add_argument("--move-cell", nargs=3, metavar=("INSTANCE", "X", "Y"))
arguments = parser.parse_args()
text = open(arguments.source).read()

# a cluster's cells and tie nets taken out
if arguments.remove_cluster:
    prefix = f"spare_{arguments.remove_cluster}_"
    match, entries = statements(text, "COMPONENTS")
    kept = [entry for entry in entries if not name_of(entry).startswith(prefix)]
    if len(kept) == len(entries):
        sys.exit(f"no cell named {prefix}*")
    removed = len(entries) - len(kept)
    text = replace(text, match, kept)
    match, entries = statements(text, "NETS")
    kept = [entry for entry in entries if not name_of(entry).startswith(prefix)]
    print(f"removed {removed} cells and {len(entries) - len(kept)} nets of {arguments.remove_cluster}")
    text = replace(text, match, kept)

# one spare input off its tie net
if arguments.untie:
    instance, pin = arguments.untie.split("/")
    connection = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*")
    match, entries = statements(text, "NETS")
    changed = 0
    for number, entry in enumerate(entries):
        head, plus, rest = entry.partition(" + ")
        if connection.search(head):
            entries[number] = connection.sub("", head, count=1) + plus + rest
            changed += 1
            print(f"took {arguments.untie} off {name_of(entry)}")
    if changed != 1:
        sys.exit(f"{arguments.untie} is on {changed} nets")
    text = replace(text, match, entries)

# one spare output onto a net of the logic
if arguments.connect:
    instance, pin = arguments.connect.split("/")
    match, entries = statements(text, "NETS")
    for number, entry in enumerate(entries):
        head, plus, rest = entry.partition(" + ")
        if name_of(entry).startswith("spare_") or len(re.findall(r"\(", head)) < 2 or "( PIN " in head:
            continue
        end = head.rindex(")") + 1
        entries[number] = head[:end] + f" ( {instance} {pin} )" + head[end:] + plus + rest
        print(f"put {arguments.connect} on {name_of(entry)}")
        break
    else:
        sys.exit("no net of the logic to join")
    if not re.search(rf"^\s*-\s+{re.escape(instance)}\s", text, re.M):
        sys.exit(f"no cell {instance}")
    text = replace(text, match, entries)

# the first wire of the first routed start net one track over
if arguments.move_wire:
    match, entries = statements(text, "NETS")
    for number, entry in enumerate(entries):
        point = re.search(r"\+ ROUTED (\S+) \( (\d+) ", entry)
        if point and not name_of(entry).startswith("spare_"):
            moved = int(point.group(2)) + 480
            entries[number] = entry[:point.start(2)] + str(moved) + entry[point.end(2):]
            print(f"moved the first wire of {name_of(entry)} to x {moved}")
            break
    else:
        sys.exit("no routed start net")
    text = replace(text, match, entries)

# one spare placed elsewhere, in database units
if arguments.move_cell:
    instance, x, y = arguments.move_cell
    place = re.compile(rf"(^\s*-\s+{re.escape(instance)}\s+\S+\s+\+\s+\w+\s+\(\s*)-?\d+\s+-?\d+", re.M)
    text, count = place.subn(rf"\g<1>{x} {y}", text)
    if count != 1:
        sys.exit(f"no placed cell {instance}")
    print(f"moved {instance} to ({x}, {y})")

open(arguments.target, "w").write(text)
