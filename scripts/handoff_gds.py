import os
import sys
import xml.etree.ElementTree as tree

import pya

# inputs: gds, report and layer_properties (the platform's .lyp, for layer names)
expected_top = "sequim_gc"
expected_lanes = 4
lane_cell = "gc_lane"
sram_cells = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
# three staging SRAMs in the top, three in each lane
expected_srams = 3 + 3 * expected_lanes

lines = []
faults = []


def say(text):
    lines.append(text)
    print(text)


if not os.path.isfile(gds):
    print("FAIL  cannot read %s" % gds)
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
dbu = layout.dbu
tops = layout.top_cells()
say("file        %s (%d bytes)" % (gds, os.path.getsize(gds)))
say("top cells   %s" % " ".join(cell.name for cell in tops))
if len(tops) != 1 or tops[0].name != expected_top:
    faults.append("the top cell is not %s alone" % expected_top)
top = layout.cell(expected_top) if layout.has_cell(expected_top) else tops[0]
box = top.bbox()
say("bounding box (%.3f, %.3f) to (%.3f, %.3f) um, %.2f x %.2f um"
    % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu, box.width() * dbu, box.height() * dbu))

# shapes past the boundary layer overhang a neighbour that abuts the block
if layout.find_layer(189, 4) is not None:
    outline = top.bbox_per_layer(layout.find_layer(189, 4))
    say("boundary    (%.3f, %.3f) to (%.3f, %.3f) um (189/4), overhung by %.3f um west, %.3f south, %.3f east and %.3f north"
        % (outline.left * dbu, outline.bottom * dbu, outline.right * dbu, outline.top * dbu,
           (outline.left - box.left) * dbu, (outline.bottom - box.bottom) * dbu,
           (box.right - outline.right) * dbu, (box.top - outline.top) * dbu))


# placements of each cell below the top, counted through the hierarchy
def count_below(cell, factor, counts):
    for instance in cell.each_inst():
        child = instance.cell_index
        number = factor * instance.size()
        counts[child] = counts.get(child, 0) + number
        count_below(layout.cell(child), number, counts)


counts = {}
count_below(top, 1, counts)


def placements(name):
    if not layout.has_cell(name):
        return 0
    return counts.get(layout.cell(name).cell_index(), 0)


# a cell only referenced, never drawn, would leave a hole in the layout
def drawn(name):
    if not layout.has_cell(name):
        return False
    cell = layout.cell(name)
    return not cell.is_ghost_cell() and not cell.bbox().empty()


orientations = {"r0": "R0", "r90": "R90", "r180": "R180", "r270": "R270", "m0": "MX", "m90": "MY"}
lanes = [instance for instance in top.each_inst() if instance.cell.name == lane_cell]
say("")
say("%s instances in the top: %d (expected %d)" % (lane_cell, len(lanes), expected_lanes))
for instance in sorted(lanes, key=lambda item: (-item.trans.disp.y, item.trans.disp.x)):
    lane_box = instance.bbox()
    orientation = orientations.get(instance.trans.to_s().split()[0], instance.trans.to_s())
    say("  at (%.2f, %.2f) um, %s, %.2f x %.2f um"
        % (lane_box.left * dbu, lane_box.bottom * dbu, orientation,
           lane_box.width() * dbu, lane_box.height() * dbu))
if len(lanes) != expected_lanes:
    faults.append("%d %s instances, where %d belong" % (len(lanes), lane_cell, expected_lanes))
if not drawn(lane_cell):
    faults.append("%s has no layout of its own" % lane_cell)

say("")
total = 0
for name in sram_cells:
    in_top = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    number = placements(name)
    total += number
    say("%s: %d placed, %d of them in the top%s"
        % (name, number, in_top, "" if drawn(name) else ", NOT DRAWN"))
    if number and not drawn(name):
        faults.append("%s has no layout of its own" % name)
say("SRAMs in all: %d (expected %d)" % (total, expected_srams))
if total != expected_srams:
    faults.append("%d SRAMs, where %d belong" % (total, expected_srams))

# layer names from the platform's layer properties
names = {}
if layer_properties and os.path.isfile(layer_properties):
    for properties in tree.parse(layer_properties).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source:
            names[source.split("@")[0].strip()] = name
present = []
for index in layout.layer_indexes():
    if not top.bbox_per_layer(index).empty():
        info = layout.get_info(index)
        present.append((info.layer, info.datatype))
say("")
say("layers with shapes: %d" % len(present))
for layer, datatype in sorted(present):
    key = "%d/%d" % (layer, datatype)
    say("  %-7s %s" % (key, names.get(key, "")))

for text in faults:
    say("FAIL  %s" % text)
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
