import re
import pya

# inputs: def_file, gds_file, map_file, lef_files and cell_gds_files (lists split on spaces)
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError("expected one top cell, found %d" % len(top))
top = top[0]

# the memories' bit-cell frames are empty in the kit's own layouts
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_\w+(\$\d+)?$")
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.bbox().empty()
         and not allowed.match(cell.name)]
if empty:
    raise RuntimeError("cells without a layout: " + ", ".join(sorted(empty)[:20]))

# without time stamps, a rebuilt layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("wrote %s: top %s, %d cells" % (gds_file, top.name, layout.cells()))
