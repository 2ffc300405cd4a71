#!/usr/bin/env python3
"""usage: hold.py TECH.lef PLACED.def HELD.def PREFIX

Writes a copy of PLACED.def in which the wiring of every routed net whose
name does not start with PREFIX is moved into SPECIALNETS, where the router
takes it as fixed. Routing the copy then wires only the nets left regular.
"""

import os
import re
import sys

GRID = 5
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def on_grid(value, direction):
    """value moved to the manufacturing grid, down for -1 and up for 1"""
    if direction < 0:
        return value - value % GRID
    return value + (-value) % GRID


def routing_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    units = 1000
    with open(lef_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DATABASE" and len(words) > 2:
                units = int(words[2])
            elif words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer:
                routing = words[1].rstrip(";") == "ROUTING"
            elif words[0] == "WIDTH" and routing and layer not in widths and len(words) <= 3:
                widths[layer] = round(float(words[1].rstrip(";")) * units)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer, routing = None, False
    return widths


def nondefault_widths(def_lines):
    rules = {}
    rule = None
    inside = False
    for line in def_lines:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
        elif line.startswith("END NONDEFAULTRULES"):
            break
        elif inside:
            words = line.split()
            if words[:1] == ["-"]:
                rule = words[1]
                rules[rule] = {}
            elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def special_statement(layer, width, default_width, text):
    """one regular wiring statement (after its layer name) as special wiring"""
    body = text.strip()
    if body.startswith("TAPER"):
        body = body[len("TAPER"):].strip()
        width = default_width
    rect = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", body)
    if rect:
        x, y = (int(value) for value in POINT.match(body).groups()[:2])
        x1, y1, x2, y2 = (int(value) for value in rect.groups())
        # A patch grows out to the manufacturing grid and to a width whose
        # half is on it too, since it only has to keep other wires away.
        left, bottom = on_grid(x + x1, -1), on_grid(y + y1, -1)
        right, top = on_grid(x + x2, 1), on_grid(y + y2, 1)
        # Where asked, a patch is no narrower than its layer's wires, since
        # the router passes over a held shape under the least width.
        if os.environ.get("SPARE_PATCH_WIDTH") == "layer":
            short = min(right - left, top - bottom)
            grow = max(0, default_width - short)
            grow += grow % (2 * GRID)
            if right - left <= top - bottom:
                left, right = left - grow // 2, right + grow // 2
            else:
                bottom, top = bottom - grow // 2, top + grow // 2
        if right - left >= top - bottom:
            top += (top - bottom) % (2 * GRID)
            middle = (bottom + top) // 2
            return f"{layer} {top - bottom} ( {left} {middle} 0 ) ( {right} {middle} 0 )"
        right += (right - left) % (2 * GRID)
        middle = (left + right) // 2
        return f"{layer} {right - left} ( {middle} {bottom} 0 ) ( {middle} {top} 0 )"

    points = POINT.findall(body)
    tail = POINT.sub("", body).split()
    if len(points) == 1:
        if len(tail) != 1:
            sys.exit(f"unexpected wiring statement: {layer} {body}")
        x, y, _ = points[0]
        return f"{layer} 0 ( {x} {y} ) {tail[0]}"

    # a regular wire extends half its width past each end unless told
    x = y = None
    converted = []
    for px, py, extension in points:
        x = x if px == "*" else px
        y = y if py == "*" else py
        converted.append(f"( {x} {y} {extension or width // 2} )")
    if len(tail) > 1:
        sys.exit(f"unexpected wiring statement: {layer} {body}")
    return f"{layer} {width} " + " ".join(converted) + (f" {tail[0]}" if tail else "")


def main():
    lef_path, placed_path, held_path, prefix = sys.argv[1:]
    widths = routing_widths(lef_path)
    with open(placed_path) as source:
        lines = source.read().split("\n")
    rules = nondefault_widths(lines)

    nets_start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    nets_end = lines.index("END NETS")
    special_end = lines.index("END SPECIALNETS")
    special_start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS ")))

    kept, moved = [], []
    entry = []
    for line in lines[nets_start + 1:nets_end]:
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "\n".join(entry)
        entry = []
        name = text.split()[1]
        if name.startswith(prefix) or "+ ROUTED" not in text:
            kept.append(text)
            continue
        header, wiring = text.split("+ ROUTED", 1)
        wiring = wiring.rstrip().rstrip(";")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        layer_widths = dict(widths, **rules[rule.group(1)]) if rule else widths
        statements = []
        for part in re.split(r"\bNEW\b", wiring):
            layer, text_after = part.strip().split(None, 1)
            statements.append(special_statement(layer, layer_widths[layer], widths[layer], text_after))
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip()
        moved.append(header + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;")

    special_count = int(lines[special_start].split()[1])
    output = (lines[:special_start] + [f"SPECIALNETS {special_count + len(moved)} ;"]
              + lines[special_start + 1:special_end] + moved + ["END SPECIALNETS"]
              + lines[special_end + 1:nets_start] + [f"NETS {len(kept)} ;"] + kept + lines[nets_end:])
    with open(held_path, "w") as target:
        target.write("\n".join(output))
    print(f"{len(moved)} routed nets held as special, {len(kept)} left regular")


if __name__ == "__main__":
    main()
