#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation


class Unparsed(Exception):
    pass


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unparsed(f"'{text}' is not a number")
    if not value.is_finite():
        raise Unparsed(f"'{text}' is not a number")
    return value


def micron(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "") else text


def tokens_of(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Tokens:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def more(self):
        return self.index < len(self.tokens)

    def take(self):
        if not self.more():
            raise Unparsed("file ends inside a statement")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def statement(self, first):
        words = [first]
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.take()
            if token == "END" and self.more() and self.tokens[self.index] == name:
                self.index += 1
                return


# LEF

MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE",
                    "FIXEDMASK", "LEQ", "POWER"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
LIBRARY_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SPACING", "PROPERTYDEFINITIONS",
                  "UNITS", "BEGINEXT"}


def shape_rect(layer, words):
    mask = []
    if len(words) > 1 and words[1] == "MASK":
        mask, words = words[1:3], words[:1] + words[3:]
    if len(words) != 5:
        raise Unparsed(f"RECT with {len(words) - 1} values")
    x1, y1, x2, y2 = (number(word) for word in words[1:])
    corners = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    return " ".join([layer, *mask, "RECT", *(micron(value) for value in corners)])


def shape_polygon(layer, words):
    mask = []
    if len(words) > 1 and words[1] == "MASK":
        mask, words = words[1:3], words[:1] + words[3:]
    values = [number(word) for word in words[1:]]
    if len(values) < 6 or len(values) % 2:
        raise Unparsed(f"POLYGON with {len(values)} values")
    points = [(values[index], values[index + 1]) for index in range(0, len(values), 2)]
    # the same outline from another start point is the same shape
    start = points.index(min(points))
    points = points[start:] + points[:start]
    return " ".join([layer, *mask, "POLYGON", *(micron(value) for point in points for value in point)])


def shape_via(words):
    mask = []
    if len(words) > 1 and words[1] == "MASK":
        mask, words = words[1:3], words[:1] + words[3:]
    if len(words) != 4:
        raise Unparsed(f"VIA with {len(words) - 1} values")
    return " ".join(["VIA", *mask, micron(number(words[1])), micron(number(words[2])), words[3]])


def parse_port(stream, pin):
    shapes = []
    layer = None
    while True:
        token = stream.take()
        if token == "END":
            return tuple(sorted(shapes))
        words = stream.statement(token)
        if token == "LAYER":
            if len(words) < 2:
                raise Unparsed(f"pin {pin}: LAYER without a name")
            layer = words[1]
        elif token == "CLASS":
            continue
        elif token in ("RECT", "POLYGON"):
            if layer is None:
                raise Unparsed(f"pin {pin}: {token} before any LAYER")
            try:
                shapes.append(shape_rect(layer, words) if token == "RECT" else shape_polygon(layer, words))
            except Unparsed as error:
                raise Unparsed(f"pin {pin}: {error}: {' '.join(words)}")
        elif token == "VIA":
            try:
                shapes.append(shape_via(words))
            except Unparsed as error:
                raise Unparsed(f"pin {pin}: {error}: {' '.join(words)}")
        else:
            raise Unparsed(f"pin {pin}: shape statement {' '.join(words)}")


def parse_pin(stream, name):
    pin = {"direction": "", "use": "", "ports": []}
    while True:
        token = stream.take()
        if token == "END":
            end = stream.take()
            if end != name:
                raise Unparsed(f"pin {name} ends as END {end}")
            pin["ports"].sort()
            return pin
        if token == "PORT":
            pin["ports"].append(parse_port(stream, name))
            continue
        words = stream.statement(token)
        if token == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif token == "USE":
            pin["use"] = " ".join(words[1:])
        elif token not in PIN_STATEMENTS and not token.startswith("ANTENNA"):
            raise Unparsed(f"pin {name}: statement {' '.join(words)}")


def parse_macro(stream, name):
    macro = {"name": name, "size": None, "origin": ("0", "0"), "pins": {}}
    while True:
        token = stream.take()
        if token == "END":
            end = stream.take()
            if end != name:
                raise Unparsed(f"macro {name} ends as END {end}")
            return macro
        if token == "PIN":
            pin = stream.take()
            if pin in macro["pins"]:
                raise Unparsed(f"pin {pin} given twice")
            macro["pins"][pin] = parse_pin(stream, pin)
        elif token == "OBS":
            while stream.take() != "END":
                stream.statement(stream.tokens[stream.index - 1])
        else:
            words = stream.statement(token)
            if token == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Unparsed(f"macro {name}: {' '.join(words)}")
                macro["size"] = (micron(number(words[1])), micron(number(words[3])))
            elif token == "ORIGIN":
                if len(words) != 3:
                    raise Unparsed(f"macro {name}: {' '.join(words)}")
                macro["origin"] = (micron(number(words[1])), micron(number(words[2])))
            elif token not in MACRO_STATEMENTS:
                raise Unparsed(f"macro {name}: statement {' '.join(words)}")


def parse_lef(path):
    stream = Tokens(tokens_of(path))
    macros = []
    while stream.more():
        token = stream.take()
        if token == "MACRO":
            macros.append(parse_macro(stream, stream.take()))
        elif token == "END":
            if stream.take() != "LIBRARY":
                raise Unparsed("END outside a block")
            break
        elif token in LIBRARY_BLOCKS:
            if token in ("UNITS", "PROPERTYDEFINITIONS"):
                stream.skip_block(token)
            elif token == "BEGINEXT":
                while stream.take() != "ENDEXT":
                    pass
            elif token == "SPACING":
                stream.skip_block("SPACING")
            else:
                stream.skip_block(stream.take())
        else:
            stream.statement(token)
    if len(macros) != 1:
        raise Unparsed(f"{len(macros)} macros, where a block's abstract holds one")
    return macros[0]


# DEF

def parse_def(path):
    units = None
    die = None
    components = {}
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = number(words[3])
                elif words[0] == "DIEAREA":
                    die = " ".join(words[1:-1] if words[-1] == ";" else words[1:])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";" and not statement[-1].endswith(";"):
                continue
            if statement[-1] != ";":
                statement[-1] = statement[-1][:-1]
                statement.append(";")
            if statement[0] != "-" or len(statement) < 3:
                raise Unparsed(f"component statement {' '.join(statement[:6])}")
            name, master = statement[1], statement[2]
            statement, words = [], statement
            # standard cells are left out: only blocks and macros are compared
            if master.startswith("sg13g2_"):
                continue
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                        raise Unparsed(f"component {name}: {' '.join(words)}")
                    place = (number(words[index + 2]), number(words[index + 3]), words[index + 5])
            components[name] = (master, place)
        else:
            raise Unparsed("no COMPONENTS section" if not inside else "COMPONENTS does not end")
    if units is None:
        raise Unparsed("no UNITS DISTANCE MICRONS")
    return units, die, components


# comparison

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def ok(self, text):
        self.lines.append(f"ok    {text}")

    def fail(self, text):
        self.lines.append(f"FAIL  {text}")
        self.failures += 1


def read(report, kind, side, path, parser):
    if not os.path.isfile(path):
        report.fail(f"{kind} {side}: no file {path}")
        return None
    try:
        view = parser(path)
    except (Unparsed, OSError, UnicodeDecodeError) as error:
        report.fail(f"{kind} {side}: {path} not parsed: {error}")
        return None
    report.ok(f"{kind} {side}: {path}")
    return view


def first_of(items):
    items = sorted(items)
    more = f" and {len(items) - 1} more" if len(items) > 1 else ""
    return f"{items[0]}{more}" if items else "none"


def compare_lef(report, level, old, new):
    if old is None or new is None:
        return
    empty = False
    for side, macro in (("old", old), ("new", new)):
        if not macro["pins"]:
            report.fail(f"{level} LEF {side}: no pin in macro {macro['name']}")
            empty = True
        if macro["size"] is None:
            report.fail(f"{level} LEF {side}: no SIZE in macro {macro['name']}")
            empty = True
    if empty:
        return

    if old["name"] == new["name"]:
        report.ok(f"{level} macro: {old['name']}")
    else:
        report.fail(f"{level} macro: {old['name']} old, {new['name']} new")

    outline = [(macro["size"], macro["origin"]) for macro in (old, new)]
    text = [f"SIZE {size[0]} BY {size[1]}, ORIGIN {origin[0]} {origin[1]}" for size, origin in outline]
    if outline[0] == outline[1]:
        report.ok(f"{level} outline: {text[0]}")
    else:
        report.fail(f"{level} outline: {text[0]} old, {text[1]} new")

    old_names, new_names = set(old["pins"]), set(new["pins"])
    if old_names == new_names:
        report.ok(f"{level} pin names: {len(old_names)} in both")
    else:
        report.fail(f"{level} pin names: {len(old_names - new_names)} only in old ({first_of(old_names - new_names)}), "
                    f"{len(new_names - old_names)} only in new ({first_of(new_names - old_names)})")

    for name in sorted(old_names | new_names):
        if name not in new["pins"]:
            report.fail(f"{level} pin {name}: not in the new LEF")
            continue
        if name not in old["pins"]:
            report.fail(f"{level} pin {name}: not in the old LEF")
            continue
        before, after = old["pins"][name], new["pins"][name]
        shapes_before = [shape for port in before["ports"] for shape in port]
        shapes_after = [shape for port in after["ports"] for shape in port]
        if not shapes_before or not shapes_after:
            report.fail(f"{level} pin {name}: no shape ({len(shapes_before)} old, {len(shapes_after)} new)")
        elif before["ports"] != after["ports"]:
            gone = [shape for shape in shapes_before if shape not in shapes_after]
            added = [shape for shape in shapes_after if shape not in shapes_before]
            if gone or added:
                report.fail(f"{level} pin {name}: shapes differ, old {first_of(gone)}, new {first_of(added)}")
            else:
                report.fail(f"{level} pin {name}: the same shapes in {len(before['ports'])} ports old, "
                            f"{len(after['ports'])} new")
        elif (before["direction"], before["use"]) != (after["direction"], after["use"]):
            report.fail(f"{level} pin {name}: {before['direction']} {before['use']} old, "
                        f"{after['direction']} {after['use']} new")
        else:
            layers = sorted({shape.split()[0] for shape in shapes_before})
            count = len(shapes_before)
            report.ok(f"{level} pin {name}: {count} shape{'s' if count > 1 else ''} on {' '.join(layers)}")


def place_text(units, component):
    master, place = component
    if place is None:
        return f"{master} unplaced"
    x, y, orientation = place
    return f"{master} at {micron(x / units)} {micron(y / units)} {orientation}"


def compare_def(report, old, new, lane_macro):
    if old is None or new is None:
        return
    (old_units, old_die, old_components), (new_units, new_die, new_components) = old, new

    if old_die and old_die == new_die and old_units == new_units:
        report.ok(f"top die area: {old_die}")
    else:
        report.fail(f"top die area: {old_die} at {old_units} per um old, {new_die} at {new_units} per um new")

    lanes = sorted(name for name, (master, _) in old_components.items() if master == lane_macro)
    macros = sorted(name for name, (master, _) in old_components.items() if master != lane_macro)
    if not lanes or not macros:
        report.fail(f"top DEF old: {len(lanes)} {lane_macro or 'lane'} instances and {len(macros)} macros")
        return
    report.ok(f"top DEF old: {len(lanes)} {lane_macro} instances ({' '.join(lanes)}) and "
              f"{len(macros)} macros ({' '.join(macros)})")

    for name in sorted(set(old_components) | set(new_components)):
        if name not in new_components:
            report.fail(f"top placement {name}: not in the new DEF")
            continue
        if name not in old_components:
            report.fail(f"top placement {name}: not in the old DEF ({place_text(new_units, new_components[name])})")
            continue
        before = place_text(old_units, old_components[name])
        after = place_text(new_units, new_components[name])
        if old_components[name][1] is None or new_components[name][1] is None:
            report.fail(f"top placement {name}: {before} old, {after} new")
        elif before == after:
            report.ok(f"top placement {name}: {before}")
        else:
            report.fail(f"top placement {name}: {before} old, {after} new")


parser = argparse.ArgumentParser(description="release 1.4 against release 1.2: abstracts and block placements")
parser.add_argument("--old-lane-lef", required=True)
parser.add_argument("--new-lane-lef", required=True)
parser.add_argument("--old-top-lef", required=True)
parser.add_argument("--new-top-lef", required=True)
parser.add_argument("--old-top-def", required=True)
parser.add_argument("--new-top-def", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

report = Report()
try:
    lane_old = read(report, "lane LEF", "old", arguments.old_lane_lef, parse_lef)
    lane_new = read(report, "lane LEF", "new", arguments.new_lane_lef, parse_lef)
    top_old = read(report, "top LEF", "old", arguments.old_top_lef, parse_lef)
    top_new = read(report, "top LEF", "new", arguments.new_top_lef, parse_lef)
    def_old = read(report, "top DEF", "old", arguments.old_top_def, parse_def)
    def_new = read(report, "top DEF", "new", arguments.new_top_def, parse_def)

    compare_lef(report, "lane", lane_old, lane_new)
    compare_lef(report, "top", top_old, top_new)
    compare_def(report, def_old, def_new, lane_old["name"] if lane_old else "gc_lane")
except Exception as error:
    report.fail(f"drop-in check stopped: {type(error).__name__}: {error}")

if report.failures:
    report.lines.append(f"FAIL  drop-in check: {report.failures} item{'s' if report.failures > 1 else ''} failed")
else:
    report.lines.append("drop-in check passed")

os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
with open(arguments.report, "w") as stream:
    stream.write("\n".join(report.lines) + "\n")
for line in report.lines:
    if not line.startswith("ok"):
        print(line)
sys.exit(1 if report.failures else 0)
