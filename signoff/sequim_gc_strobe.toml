include = "signoff/sequim_gc.limits.toml"
design = "build/eco_range_strobe/design.json"
patience = 4
# clk_cfg is clk divided by two at the source, with rising edges aligned
related_clocks = [["clk", "clk_cfg"]]

[files]
synth = "build/sequim_gc_strobe/synth.v"
def = "build/sequim_gc_strobe/final.def"
gds = "build/sequim_gc_strobe/final.gds"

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

# Release 1.3.1 maps the range strobe term onto spare cells of the
# released top: only wiring and vias below Metal5 change.
[frozen]
start = "build/sequim_gc_hold/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2"]

# every start cell keeps its master and place; the used spares were placed
# in the start
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO connects 5 new nets, routes again 5 start nets that lose a pin (four
# tie nets of the used spares and range_written's input) and adds a branch to
# 5 tapped nets, which keep every start wire: 15 in the trial.
[[goal]]
figure = "nets_rerouted"
max = 15

# The mended bench must fail on release 1.3's RTL, and on a hold that drops
# a move command already offered on the move port.
[[fault]]
name = "release_1p3_rtl"
build = "rm -rf build/eco_range_strobe/rtl && cp -r build/eco_move_hold/rtl build/eco_range_strobe/rtl"
fails = "bench"

[[fault]]
name = "hold_drops_offered_move"
build = "patch -s -d build/eco_range_strobe -p1 < eco/move_hold/faults/drop_offered.patch"
fails = "bench"

# The mask check must fail on release 1.3's layout against release 1.1,
# whose spares changed the base layers: the 1.3.1 layout is replaced by
# release 1.3's and its 1.3 layout by release 1.1's.
[[fault]]
name = "masks_of_release_1p3"
build = "cp build/sequim_gc_hold/final.gds build/sequim_gc_strobe/final.gds && cp build/sequim_gc_eco/final.gds build/sequim_gc_hold/final.gds"
command = "make check-masks CHECK_MASKS_NEW=build/sequim_gc_strobe/final.gds CHECK_MASKS_OLD=build/sequim_gc_hold/final.gds"
says = "FAIL  Activ: 15825.935 um2 differ"
needs = ["build/sequim_gc_strobe/final.gds", "build/sequim_gc_hold/final.gds", "build/sequim_gc_eco/final.gds"]
