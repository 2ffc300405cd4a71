#!/usr/bin/env python3
"""usage: splice.py EDITED.def ROUTED.def SPLICED.def ROUTED.txt TAPPED.txt DRC.rpt

Copies EDITED.def with the wiring of the changed nets taken from the
scratch route. A tapped net must keep every wiring statement of its start,
no changed net may have wiring on Metal5 or above, and the router may have
left no violation on a changed net.
"""

import re
import sys

FROZEN = ("Metal5", "TopMetal1", "TopMetal2")


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    return start, lines.index("END " + name)


def entries(lines, start, end):
    found = []
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            found.append((entry[0].split()[1].replace("\\", ""), "\n".join(entry)))
            entry = []
    return found


def statements(text):
    """the wiring statements of a net entry, as normalized text"""
    if "+ ROUTED" not in text and "+ FIXED" not in text:
        return []
    wiring = text[min(index for index in (text.find("+ ROUTED"), text.find("+ FIXED")) if index >= 0):]
    wiring = re.sub(r"\+ (ROUTED|FIXED)", "NEW", wiring.rstrip().rstrip(";"))
    return [" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring) if part.strip()]


def frozen_layer(statement):
    words = statement.split()
    if words[0] in FROZEN:
        return True
    return any(re.fullmatch(r"(Via4|TopVia1|TopVia2)\w*", word) for word in words)


def main():
    edited_path, routed_path, spliced_path, routed_list, tapped_list, drc_path = sys.argv[1:]
    rerouted = set(open(routed_list).read().split())
    tapped = set(open(tapped_list).read().split())
    changed = rerouted | tapped
    edited = open(edited_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    routed_nets = dict(entries(routed, *section(routed, "NETS")))

    failures = []
    start, end = section(edited, "NETS")
    new_entries = []
    branches = 0
    for name, text in entries(edited, start, end):
        if name in changed:
            if name not in routed_nets:
                sys.exit(f"{routed_path} has no net {name}")
            before = statements(text)
            after_text = routed_nets[name]
            after = statements(after_text)
            if name in tapped:
                lost = [statement for statement in before if statement not in after]
                if lost:
                    failures.append(f"tapped net {name} lost {len(lost)} start statements, such as {lost[0]}")
                branches += len(after) - len(before)
            added = [statement for statement in after if statement not in before]
            if any(frozen_layer(statement) for statement in added):
                failures.append(f"net {name} has new wiring on a frozen layer")
            removed = [statement for statement in before if statement not in after]
            if any(frozen_layer(statement) for statement in removed):
                failures.append(f"net {name} lost wiring on a frozen layer")
            header = after_text[:min(index for index in (after_text.find("+ ROUTED"), after_text.find("+ FIXED"))
                                     if index >= 0)] if after else after_text.rstrip().rstrip(";")
            text = header.rstrip() + ("\n      + ROUTED " + "\n      NEW ".join(after) if after else "") + " ;"
        new_entries.append(text)
    output = edited[:start + 1] + "\n".join(new_entries).split("\n") + edited[end:]

    # violations that the router left on the changed nets; those on the held
    # nets come from their special copies alone
    report = open(drc_path).read()
    for block in report.split("violation type:")[1:]:
        sources = re.search(r"srcs:(.*)", block)
        if not sources:
            failures.append("unparsed violation in the router's report")
            continue
        nets = {word[4:].replace("\\", "") for word in sources.group(1).split() if word.startswith("net:")}
        if nets & changed or not nets:
            failures.append(f"router violation {block.split()[0]} on {sorted(nets) or 'no net'}")

    if failures:
        print("\n".join(failures))
        sys.exit(1)
    with open(spliced_path, "w") as target:
        target.write("\n".join(output))
    print(f"splice: {len(rerouted)} nets routed again, {len(tapped)} tapped nets kept their wiring "
          f"and gained {branches} statements")


if __name__ == "__main__":
    main()
