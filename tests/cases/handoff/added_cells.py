#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="hand-off views with cells added to the top's netlist")
parser.add_argument("views")
parser.add_argument("out")
parser.add_argument("prefix", help="name prefix of the added cells, spare_c99 for spares")
parser.add_argument("--diode", action="store_true", help="add a diode with its pin open")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

# every view linked in, the netlist copied
for view in os.listdir(arguments.views):
    target = os.path.join(arguments.out, view)
    if os.path.lexists(target):
        os.remove(target)
    if view != "sequim_gc.v":
        os.symlink(os.path.abspath(os.path.join(arguments.views, view)), target)

# a scan flop with its clock, data and scan pins tied low and Q open, as a
# spare is, so that the timer finds one more unclocked register pin
prefix = arguments.prefix
cells = (f" sg13g2_tielo {prefix}_tielo_0 (.L_LO({prefix}_tielo_0_net));\n"
         f" sg13g2_tiehi {prefix}_tiehi_0 (.L_HI({prefix}_tiehi_0_net));\n"
         f" sg13g2_sdfrbpq_1 {prefix}_dff_0 (.CLK({prefix}_tielo_0_net),\n"
         f"    .RESET_B({prefix}_tiehi_0_net),\n"
         f"    .SCD({prefix}_tielo_0_net),\n"
         f"    .D({prefix}_tielo_0_net),\n"
         f"    .SCE({prefix}_tielo_0_net));\n")
if arguments.diode:
    cells += f" sg13g2_antennanp {prefix}_diode_0 ();\n"

text = open(os.path.join(arguments.views, "sequim_gc.v")).read()
header = re.search(r"^module sequim_gc\b.*?;\n", text, re.M | re.S)
end = text.find("\nendmodule", header.end() if header else 0)
if not header or end < 0:
    sys.exit("no module sequim_gc in the netlist")
wires = f" wire {prefix}_tielo_0_net;\n wire {prefix}_tiehi_0_net;\n"
text = text[:header.end()] + wires + text[header.end():end + 1] + cells + text[end + 1:]
open(os.path.join(arguments.out, "sequim_gc.v"), "w").write(text)
print(f"{prefix}_* cells added to {arguments.out}/sequim_gc.v")
