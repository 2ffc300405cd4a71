#!/usr/bin/env python3
"""usage: compare.py REFERENCE.v EDITED.v LIBERTY LEF...

Evaluates the mended RTL's synthesized netlist and the edited layout's
netlist over the same random vectors, each register, port and macro pin of
one standing for the same of the other, and compares every register and
macro input that both have, range_written's among them. Scan inputs are
left out, as scan_en is held at 0. Where the layout holds release 1.3's
HOLD register as a spare flop, it stands for the reference's HOLD. This is a
quick look ahead of the formal proof of sign-off, not a proof.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "hold"))
import map as hold_map  # noqa: E402
import netlist as logic  # noqa: E402


def main():
    reference_path, edited_path, liberty_path = sys.argv[1:4]
    lefs = sys.argv[4:]
    functions, sequential = logic.read_liberty(liberty_path)
    outputs = logic.read_lef_directions(lefs)
    reference = logic.Netlist(reference_path, functions, sequential, outputs)
    edited = logic.Netlist(edited_path, functions, sequential, outputs)

    # register words with their upper bits mostly zero, so that the range
    # registers' decodes are seen often
    rng = random.Random(11)
    leaves = logic.bus_leaves(edited, rng, hold_map.WIDTH)
    leaves["scan_en"] = 0
    for port in ("axil_awaddr", "axil_araddr"):
        leaves.update(hold_map.word_leaves(None, rng, [f"{port}[{bit + 2}]" for bit in range(10)]))
    held = [name for name in edited.cells if name.startswith("u_regfile.aw_held_word[")]
    held.sort(key=lambda name: int(name.split("[")[1].split("]")[0]))
    leaves.update(hold_map.word_leaves(None, rng, [f"{name}/Q" for name in held]))

    pairs = {}
    spare = [name for name, (master, pins) in edited.cells.items()
             if name.startswith("spare_") and master in sequential and pins.get("Q") == "eco_hold_q"]
    if spare:
        hold_names = [name for name in reference.cells if name.startswith("u_regfile.hold$")]
        if len(hold_names) != 1 or len(spare) != 1:
            sys.exit(f"no single HOLD register: {hold_names} in the reference, {spare} in the layout")
        value = random.Random(12).getrandbits(hold_map.WIDTH)
        leaves[f"{hold_names[0]}/Q"] = leaves[f"{spare[0]}/Q"] = value
        pairs[spare[0]] = hold_names[0]

    first = logic.Evaluator(reference, hold_map.WIDTH, 13, leaves)
    second = logic.Evaluator(edited, hold_map.WIDTH, 13, leaves)
    compared = 0
    failures = []
    watched = []
    for name, (master, pins) in edited.cells.items():
        other = pairs.get(name, name)
        if other not in reference.cells or (master in functions and master not in sequential):
            continue
        driven = set(functions.get(master, {})) | {pin for pin, net in pins.items() if edited.driver.get(net) == (name, pin)}
        for pin, net in pins.items():
            if pin in driven or pin in ("CLK", "clk", "SCD", "SCE") or pin.startswith("scan_"):
                continue
            reference_net = reference.cells[other][1].get(pin)
            if reference_net is None:
                continue
            compared += 1
            if name.startswith("u_regfile.range_written$") and pin == "D":
                watched.append(name)
            if first.value(reference_net) != second.value(net):
                failures.append(f"{name}/{pin}")
    print(f"logic compare: {compared} register and macro inputs, {len(failures)} differ; "
          f"range_written's D compared: {'yes' if watched else 'no'}")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    sys.exit(1 if failures or compared == 0 or not watched else 0)


if __name__ == "__main__":
    main()
