include = "signoff/sequim_gc.limits.toml"
design = "build/eco_err_flags/design.json"
patience = 4
# clk_cfg is clk divided by two at the source, with rising edges aligned
related_clocks = [["clk", "clk_cfg"]]

[files]
synth = "build/sequim_gc_eco/synth.v"
def = "build/sequim_gc_spares/final.def"
gds = "build/sequim_gc_spares/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sequim_gc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sequim_gc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "gc_lane"
lef = "build/gc_lane_spares/gc_lane.lef"
gds = "build/gc_lane_spares/final.gds"
lib = { slow = "build/gc_lane_spares/gc_lane_slow.lib", typical = "build/gc_lane_spares/gc_lane_typ.lib", fast = "build/gc_lane_spares/gc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where the top's first scan chain passes from the clk_cfg tree to the clk tree, added at scan stitching"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "the registers sit at word addresses, so the byte offset of an AXI4-Lite address is not decoded"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets enter through a two-flop synchronizer on their own clock"

# scan data ports carry no data in func and keep the load stream's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# functional ports are held at the tester's scan budget in shift
[[timing.port]]
name = ["load_*", "move_*", "cpl_*", "swap_*", "axil_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# The kit's extra rules run on one core each and had not finished after 80
# minutes on an early layout of this die (top-r7); a release of over 10,000
# cells leaves them out too. make drc-extra-top runs them from a variant of
# this file; on the release 1.0 layout they found nothing (run top-x1).
[decks]
extra_rules = false

# Release 1.2 adds spare-cell clusters to the routed release 1.1 top by an
# all-layer ECO: cells in free sites, tie nets routed with every start net held.
[frozen]
start = "build/sequim_gc_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells of release 1.2 and their tie cells are new, drive nothing and sit in free sites; their flops are clocked by a tie-low net, off the trees"

# 30 clusters of 24 cells each (flow/spares/sequim_gc.plan.csv, flow/spares/cluster.csv).
# The sign-off command counts no antenna diode among the cells, as it counts
# no filler, so the figure is the other 22 of each cluster: 660.
[[goal]]
figure = "cells_added"
min = 660
max = 660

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
# that differ from the start are the 150 new tie nets (5 a cluster).
[[goal]]
figure = "nets_rerouted"
max = 150

# The patched bench must fail on the release 1.0 RTL, and on a clear that
# acts at both clk edges of the clk_cfg period (an event counted at the
# accepting edge is then lost).
[[fault]]
name = "release_1p0_rtl"
build = "rm -rf build/eco_err_flags/rtl && cp -r rtl build/eco_err_flags/rtl"
fails = "bench"

[[fault]]
name = "clear_at_both_edges"
build = "patch -s -d build/eco_err_flags -p1 < eco/err_flags/faults/clear_both_edges.patch"
fails = "bench"

# The spare check must fail when cluster c12, in the middle of the spine, is
# taken out of the layout: its cells are then over 200 um from the logic
# around it.
[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/cases/spares/spare_faults.py build/sequim_gc_spares/final.def build/sequim_gc_spares/final.def --remove-cluster c12"
command = "make check-spares-top"
says = "FAIL  distance to dff: 229.2 um at most"
needs = ["build/sequim_gc_spares/final.def", "build/gc_lane_spares/gc_lane.lef"]
