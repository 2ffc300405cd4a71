#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal


def pin_block(text, name):
    match = re.search(rf"^(\s*PIN {re.escape(name)}\n)(.*?)(^\s*END {re.escape(name)}\n)", text, re.M | re.S)
    if not match:
        sys.exit(f"no pin {name}")
    return match


def shifted(line, dx, dy):
    words = line.split()
    values = [Decimal(word) for word in words[1:-1]]
    values = [value + (dx if index % 2 == 0 else dy) for index, value in enumerate(values)]
    indent = line[:len(line) - len(line.lstrip())]
    return f"{indent}{words[0]}  {' '.join(format(value.normalize(), 'f') for value in values)} ;\n"


parser = argparse.ArgumentParser(description="an abstract or top layout with one planted drop-in fault")
parser.add_argument("source")
parser.add_argument("target")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--move-pin", nargs=3, metavar=("PIN", "DX", "DY"))
fault.add_argument("--break-pin", metavar="PIN")
fault.add_argument("--drop-pins", action="store_true")
fault.add_argument("--move-component", nargs=3, metavar=("INSTANCE", "DX", "DY"))
arguments = parser.parse_args()
text = open(arguments.source).read()

# every shape of one pin moved, in um
if arguments.move_pin:
    name, dx, dy = arguments.move_pin[0], Decimal(arguments.move_pin[1]), Decimal(arguments.move_pin[2])
    match = pin_block(text, name)
    body = "".join(shifted(line, dx, dy) if re.match(r"\s*(RECT|POLYGON)\s", line) and "MASK" not in line else line
                   for line in match.group(2).splitlines(keepends=True))
    if body == match.group(2):
        sys.exit(f"pin {name} has no shape to move")
    text = text[:match.start(2)] + body + text[match.end(2):]
    print(f"moved pin {name} by {dx} {dy} um")

# one RECT of a pin left with three values
if arguments.break_pin:
    match = pin_block(text, arguments.break_pin)
    body, count = re.subn(r"(RECT\s+\S+\s+\S+\s+\S+)\s+\S+\s*;", r"\1 ;", match.group(2), count=1)
    if not count:
        sys.exit(f"pin {arguments.break_pin} has no RECT")
    text = text[:match.start(2)] + body + text[match.end(2):]
    print(f"broke a RECT of pin {arguments.break_pin}")

# every pin taken out
if arguments.drop_pins:
    text, count = re.subn(r"^\s*PIN (\S+)\n.*?^\s*END \1\n", "", text, flags=re.M | re.S)
    if not count:
        sys.exit("no pin")
    print(f"removed {count} pins")

# one DEF component moved, in database units
if arguments.move_component:
    name, dx, dy = arguments.move_component[0], int(arguments.move_component[1]), int(arguments.move_component[2])
    pattern = rf"^(\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s+)(-?\d+)\s+(-?\d+)(\s+\))"
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + dx} "
                          f"{int(match.group(3)) + dy}{match.group(4)}", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"no placed component {name}")
    print(f"moved {name} by {dx} {dy}")

with open(arguments.target, "w") as stream:
    stream.write(text)
