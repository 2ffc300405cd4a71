import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# The DEF brings the top's wiring and placed instances. Relative LEF paths
# would be taken from the DEF's folder, so every path is made absolute. Every master is
# left as an empty cell, to be filled from its GDS below, so that no LEF
# abstract or obstruction ends up in the layout.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams] + [os.path.abspath(lane_lef)]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# Cell layouts: a cell that another file already drew, such as the cells
# inside the lane, is kept as it is.
cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
sources = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
sources += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]
sources += [os.path.abspath(lane_gds)]
for source in sources:
    layout.read(source, cells)

# library cells that the design does not use
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)

# Some of the SRAMs' bit-cell kit cells are empty in the kit's own GDS, so
# only a cell that no file drew counts as missing.
missing = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell())
if missing:
    print("cells without a layout: " + " ".join(missing))
    sys.exit(1)

layout.write(out)
print("wrote %s: top %s, %d cells below it" % (out, top.name, len(top.called_cells())))
