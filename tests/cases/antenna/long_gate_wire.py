# Bad input for the strict antenna check: one sg13g2_inv_1 from the kit's
# cell GDS whose input A carries a 600 um Metal1 wire and no diode, so its
# Metal1 area over the gate area is far above the kit's ratio.
# klayout -b -r long_gate_wire.py -rd cells=KIT_CELL_GDS -rd out=CASE.gds
import klayout.db as db

layout = db.Layout()
layout.read(cells)
inv = layout.cell("sg13g2_inv_1")
if inv is None:
    raise RuntimeError("sg13g2_inv_1 is not in " + cells)
top = layout.create_cell("antenna_case")
top.insert(db.CellInstArray(inv.cell_index(), db.Trans()))
metal1 = layout.layer(8, 0)
dbu = layout.dbu
# the input pin's Metal1 shape in the LEF runs from (0.31, 1.52) to (0.625, 1.85)
top.shapes(metal1).insert(db.Box(int(round(-600.0 / dbu)), int(round(1.52 / dbu)),
                                 int(round(0.625 / dbu)), int(round(1.85 / dbu))))
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)
