#!/usr/bin/env python3
"""usage: views.py START_BUILD SPARED_BUILD

Compares the spared lane's abstract and timing views with the start's. The
LEF's pins and obstructions must be equal as text, and the Liberty views must
have the same tables, found by pin, arc and kind. The values may move, since
the tie wires couple to their neighbours: the largest difference of each
corner is printed, with the tables beyond 1% and 0.0005 (0.5 ps, 0.5 fF), the
sign-off command's bar for rebuilt views.
"""

import re
import sys

CORNERS = ("slow", "typ", "fast")


def lef_blocks(path):
    """the text of each PIN and of OBS, keyed by name"""
    blocks = {}
    name = None
    lines = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if name is None and words[:1] in (["PIN"], ["OBS"]):
                name = "OBS" if words[0] == "OBS" else "PIN " + words[1]
                lines = [line.rstrip()]
            elif name is not None:
                lines.append(line.rstrip())
                if words == ["END"] and name == "OBS" or words[:2] == ["END", name[4:]]:
                    blocks[name] = "\n".join(lines)
                    name = None
    return blocks


def liberty_tables(path):
    """every table of every timing and power group, keyed by its pin, arc and
    kind, as (index values, values)"""
    with open(path) as source:
        text = source.read()
    tables = {}
    stack = []
    attributes = [{}]
    token = re.compile(r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);'
                       r'|([A-Za-z_][\w.]*)\s*\(([^;{]*)\)\s*;|(\})')
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            attributes.append({})
        elif match.group(3):
            attributes[-1][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            attributes[-1][match.group(5)] = match.group(6)
        elif match.group(7) and stack:
            name, argument = stack.pop()
            own = attributes.pop()
            if "values" in own:
                numbers = lambda text: [float(v) for v in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text or "")]
                outer = {key: value for level in attributes for key, value in level.items()
                         if key in ("related_pin", "timing_type", "timing_sense", "when")}
                pins = [arg for group, arg in stack if group in ("pin", "bus")]
                key = f"{'/'.join(pins)} {' '.join(f'{k}={v}' for k, v in sorted(outer.items()))} {name}"
                while key in tables:
                    key += "+"
                tables[key] = (numbers(own.get("index_1")) + numbers(own.get("index_2")), numbers(own["values"]))
    return tables


def main():
    start, spared = sys.argv[1:]
    faults = []

    before = lef_blocks(f"{start}/gc_lane.lef")
    after = lef_blocks(f"{spared}/gc_lane.lef")
    if "OBS" not in before or len(before) < 2:
        faults.append(f"{start}/gc_lane.lef: no pins or obstructions read")
    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    print(f"abstract: {len(before) - 1} pins and the obstructions compared, {len(differ)} differ")
    faults += [f"abstract: {name} differs" for name in differ[:10]]

    for corner in CORNERS:
        old = liberty_tables(f"{start}/gc_lane_{corner}.lib")
        new = liberty_tables(f"{spared}/gc_lane_{corner}.lib")
        if not old or old.keys() != new.keys():
            faults.append(f"timing view {corner}: the arcs differ ({len(old)} against {len(new)} tables)")
            continue
        worst = (0.0, 0.0, "")
        count = 0
        over = set()
        resampled = 0
        for key, (index, values) in old.items():
            new_index, new_values = new[key]
            if len(values) != len(new_values) or len(index) != len(new_index):
                resampled += 1
                continue
            for a, b in zip(index + values, new_index + new_values):
                count += 1
                difference = abs(a - b)
                if difference > worst[0]:
                    worst = (difference, a, key)
                if difference > 0.0005 and difference > 0.01 * abs(a):
                    over.add(key)
        print(f"timing view {corner}: {len(old)} tables, {count} index and table values compared, "
              f"{resampled} tables sampled at other points, {len(over)} tables beyond 1% and 0.0005")
        print(f"timing view {corner}: largest difference {worst[0]:.5f} (of {worst[1]:.5f}) "
              f"in {worst[2] or 'none'}")

    if faults:
        print("\n".join("FAIL  " + fault for fault in faults[:40]))
        sys.exit(1)
    print("PASS  pins and obstructions equal, and the timing views have the same arcs")


if __name__ == "__main__":
    main()
