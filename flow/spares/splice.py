#!/usr/bin/env python3
"""usage: splice.py PLACED.def ROUTED.def SPLICED.def PREFIX

Copies PLACED.def with the placement of the PREFIX cells and the wiring of
the PREFIX nets taken from ROUTED.def, the scratch database's result.
"""

import sys


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = lines.index("END " + name)
    return start, end


def entries(lines, start, end):
    """the entries of a section as (name, text) in their order"""
    found = []
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            found.append((entry[0].split()[1], "\n".join(entry)))
            entry = []
    return found


def main():
    placed_path, routed_path, spliced_path, prefix = sys.argv[1:]
    with open(placed_path) as source:
        placed = source.read().split("\n")
    with open(routed_path) as source:
        routed = source.read().split("\n")

    output = placed
    for name in ("NETS", "COMPONENTS"):
        start, end = section(output, name)
        routed_entries = dict(entries(routed, *section(routed, name)))
        replaced = 0
        new_entries = []
        for entry_name, text in entries(output, start, end):
            if entry_name.startswith(prefix):
                if entry_name not in routed_entries:
                    sys.exit(f"{routed_path} has no {name} entry {entry_name}")
                text = routed_entries[entry_name]
                replaced += 1
            new_entries.append(text)
        output = output[:start + 1] + "\n".join(new_entries).split("\n") + output[end:]
        print(f"{name}: {replaced} entries taken from the scratch route")

    with open(spliced_path, "w") as target:
        target.write("\n".join(output))


if __name__ == "__main__":
    main()
