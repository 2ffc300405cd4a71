#!/usr/bin/env python3
"""usage: held.py TECH.lef EDITED.def HELD.def ROUTED.txt TAPPED.txt

Writes a copy of EDITED.def in which the wiring of every routed net not
named in ROUTED.txt or TAPPED.txt is moved into SPECIALNETS, where the
router takes it as fixed. The nets of ROUTED.txt stay regular with their
wiring taken off, to be routed again whole. Those of TAPPED.txt stay regular with their wiring marked FIXED, so
that the router keeps it and only adds a branch to the new pin.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "spares"))
import hold  # noqa: E402


def main():
    lef_path, edited_path, held_path, routed_path, tapped_path = sys.argv[1:]
    tapped = set(open(tapped_path).read().split())
    regular = set(open(routed_path).read().split()) | tapped
    widths = hold.routing_widths(lef_path)
    with open(edited_path) as source:
        lines = source.read().split("\n")
    rules = hold.nondefault_widths(lines)

    nets_start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    nets_end = lines.index("END NETS")
    special_end = lines.index("END SPECIALNETS")
    special_start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS ")))

    kept, moved = [], []
    found = set()
    entry = []
    for line in lines[nets_start + 1:nets_end]:
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "\n".join(entry)
        entry = []
        name = text.split()[1].replace("\\", "")
        if name in regular:
            found.add(name)
        if name in tapped:
            if "+ ROUTED" not in text:
                sys.exit(f"tapped net {name} has no wiring")
            text = text.replace("+ ROUTED", "+ FIXED", 1)
        if name in regular and name not in tapped and "+ ROUTED" in text:
            text = text.split("+ ROUTED", 1)[0].rstrip() + " ;"
        if name in regular or "+ ROUTED" not in text:
            kept.append(text)
            continue
        header, wiring = text.split("+ ROUTED", 1)
        wiring = wiring.rstrip().rstrip(";")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        layer_widths = dict(widths, **rules[rule.group(1)]) if rule else widths
        statements = []
        for part in re.split(r"\bNEW\b", wiring):
            layer, text_after = part.strip().split(None, 1)
            statements.append(hold.special_statement(layer, layer_widths[layer], widths[layer], text_after))
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip()
        moved.append(header + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;")

    missing = regular - found
    if missing:
        sys.exit(f"{edited_path} has no net {sorted(missing)[0]} (and {len(missing) - 1} more)")
    special_count = int(lines[special_start].split()[1])
    output = (lines[:special_start] + [f"SPECIALNETS {special_count + len(moved)} ;"]
              + lines[special_start + 1:special_end] + moved + ["END SPECIALNETS"]
              + lines[special_end + 1:nets_start] + [f"NETS {len(kept)} ;"] + kept + lines[nets_end:])
    with open(held_path, "w") as target:
        target.write("\n".join(output))
    print(f"{len(moved)} routed nets held as special, {len(kept)} left regular")


if __name__ == "__main__":
    main()
