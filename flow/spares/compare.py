#!/usr/bin/env python3
"""usage: compare.py START.def SPARED.def PREFIX FILL_PATTERN

Fails unless every net, pin, row and placed cell of START.def is in
SPARED.def unchanged (connections and wiring included), every new cell and
net is named PREFIX*, and only filler cells (FILL_PATTERN, a prefix of the
master name) differ otherwise.
"""

import sys


def sections(path):
    found = {}
    name = None
    entry = []
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            words = line.split()
            if name is None:
                if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                    name = words[0]
                    found[name] = {}
                elif words and words[0] in ("DIEAREA", "ROW"):
                    found.setdefault("HEADER", {})[line] = line
                continue
            if line == "END " + name:
                name = None
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = "\n".join(entry)
                found[name][text.split()[1]] = text
                entry = []
    return found


def main():
    start_path, spared_path, prefix, fill = sys.argv[1:]
    start = sections(start_path)
    spared = sections(spared_path)
    faults = []
    for name in ("HEADER", "PINS", "SPECIALNETS", "NETS", "COMPONENTS"):
        before, after = start.get(name, {}), spared.get(name, {})
        if not before:
            faults.append(f"{start_path} has no {name}")
        changed = [key for key, text in before.items()
                   if after.get(key) != text and not (name == "COMPONENTS" and text.split()[2].startswith(fill))]
        added = [key for key in after if key not in before]
        foreign = [key for key in added
                   if not key.startswith(prefix) and not (name == "COMPONENTS" and after[key].split()[2].startswith(fill))]
        fillers = [key for key, text in before.items() if name == "COMPONENTS" and text.split()[2].startswith(fill)]
        kept = len(before) - len(fillers) - len(changed)
        print(f"{name}: {kept} of {len(before) - len(fillers)} kept unchanged, {len(added)} added"
              + (f" (fillers apart: {len(fillers)} before)" if fillers else ""))
        for key in changed[:10]:
            faults.append(f"{name} {key} changed or missing")
        if len(changed) > 10:
            faults.append(f"{name}: {len(changed) - 10} more changed or missing")
        for key in foreign[:10]:
            faults.append(f"{name} {key} added without the {prefix} prefix")
    if faults:
        print("\n".join("FAIL  " + fault for fault in faults))
        sys.exit(1)
    print(f"PASS  every start net, pin and cell of {start_path} is unchanged")


if __name__ == "__main__":
    main()
