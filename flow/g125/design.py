#!/usr/bin/env python3
"""Design file of the 125 MHz grade from a patched copy's: clock periods
given as PORT=NS and the flow constraints as sdc=PATH."""
import json
import sys

periods = dict(entry.split("=", 1) for entry in sys.argv[3:])

design = json.load(open(sys.argv[1]))
if "sdc" in periods:
    design["flow"]["sdc"] = [periods.pop("sdc")]
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = float(periods[clock["port"]])
        clock["target_ns"] = float(periods[clock["port"]])

with open(sys.argv[2], "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
