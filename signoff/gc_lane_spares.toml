include = "signoff/gc_lane.limits.toml"
design = "designs/gc_lane.json"
patience = 3

[files]
synth = "build/gc_lane/synth.v"
def = "build/gc_lane_spares/final.def"
gds = "build/gc_lane_spares/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gc_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow after synthesis"

# lane port budgets: one set for all four placements, derived in the plan
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.1, 1.0]

[[timing.port]]
name = ["fill_*"]
input_ns = [-0.1, 1.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["desc_*"]
input_ns = [-0.1, 3.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.1, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [-0.1, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Release 1.2 adds spare-cell clusters to the routed release 1.0 lane by an
# all-layer ECO: cells in free sites, tie nets routed with every start net held.
[frozen]
start = "build/gc_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells of release 1.2 and their tie cells are new, drive nothing and sit in free sites; their flops are clocked by a tie-low net, off the tree"

# 20 clusters of 24 cells each (flow/spares/gc_lane.plan.csv, flow/spares/cluster.csv).
# The sign-off command counts no antenna diode among the cells, as it counts
# no filler, so the figure is the other 22 of each cluster: 440.
[[goal]]
figure = "cells_added"
min = 440
max = 440

# no start cell is removed, resized or moved: the spares take free sites only
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Every start net is held while the ties are routed, so the only routed nets
# that differ from the start are the 100 new tie nets (5 a cluster).
[[goal]]
figure = "nets_rerouted"
max = 100

# The spare check must fail when cluster c09, inside the lower band, is
# taken out of the layout: its cells are then over 200 um from the logic
# around it.
[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/cases/spares/spare_faults.py build/gc_lane_spares/final.def build/gc_lane_spares/final.def --remove-cluster c09"
command = "make check-spares-lane"
says = "FAIL  distance to dff: 263.5 um at most"
needs = ["build/gc_lane_spares/final.def"]
