#!/usr/bin/env python3
"""Design file of the 125 MHz grade from a patched copy's: clock periods
given as PORT=NS, the flow constraints as sdc=PATH, and added bench files after --bench."""
import json
import sys

arguments = sys.argv[3:]
added = arguments[arguments.index("--bench") + 1:] if "--bench" in arguments else []
periods = dict(entry.split("=", 1) for entry in arguments if "=" in entry)

design = json.load(open(sys.argv[1]))
if "sdc" in periods:
    design["flow"]["sdc"] = [periods.pop("sdc")]
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = float(periods[clock["port"]])
        clock["target_ns"] = float(periods[clock["port"]])
design["bench"]["files"] += added

with open(sys.argv[2], "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
