include = "signoff/sequim_gc.limits.toml"
design = "build/eco_err_flags/design.json"
patience = 4
# clk_cfg is clk divided by two at the source, with rising edges aligned
related_clocks = [["clk", "clk_cfg"]]

[files]
synth = "build/sequim_gc_eco/synth.v"
def = "build/sequim_gc_eco/final.def"
gds = "build/sequim_gc_eco/final.gds"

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
lef = "build/gc_lane/gc_lane.lef"
gds = "build/gc_lane/final.gds"
lib = { slow = "build/gc_lane/gc_lane_slow.lib", typical = "build/gc_lane/gc_lane_typ.lib", fast = "build/gc_lane/gc_lane_fast.lib" }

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

# Release 1.1 is a functional ECO on the routed release 1.0 top.
[frozen]
start = "build/sequim_gc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new registers join nearby leaves of the clk and clk_cfg trees. The
# removed cells are the old cones of axil_rdata[3:0], axil_rresp[1] and
# axil_bresp[1], which drive nothing once those registers take their new
# cones; the ECO's sweep lists them in its report of changes. No start cell
# is moved or resized.
except = [
  "u_event_counters.beat_seen[0]$_DFF_PN0_", "u_event_counters.beat_seen[1]$_DFF_PN0_", "u_event_counters.clear_seen$_DFF_P_",
  "u_event_counters.cpl_seen$_DFF_PN0_", "u_event_counters.err_flags[0]$_DFF_PN0_", "u_event_counters.err_flags[1]$_DFF_PN0_",
  "u_event_counters.err_flags[2]$_DFF_PN0_", "u_event_counters.err_flags[3]$_DFF_PN0_", "u_event_counters.range_seen$_DFF_PN0_",
  "u_event_counters.rsp_seen$_DFF_PN0_", "u_regfile.flag_clear_bits[0]$_DFF_P_", "u_regfile.flag_clear_bits[1]$_DFF_P_",
  "u_regfile.flag_clear_bits[2]$_DFF_P_", "u_regfile.flag_clear_bits[3]$_DFF_P_", "u_regfile.flag_clear_request$_DFF_PN0_",
  "_21021_", "_26107_", "_26112_", "_26113_", "_26114_", "_26115_", "_26116_", "_26117_",
  "_26118_", "_26119_", "_26120_", "_26121_", "_26122_", "_26123_", "_26124_", "_26144_",
  "_26171_", "_26172_", "_28458_", "_28468_", "_28473_", "_28476_", "_28477_", "_28479_",
  "_28480_", "_28487_", "_28488_", "_28489_", "_28496_", "_28497_", "_28500_", "_28504_",
  "_28505_", "_28506_", "_28507_", "_28509_", "_28510_", "_28511_", "_28512_", "_28513_",
  "_28517_", "_28520_", "_28524_", "_28525_", "_28526_", "_28527_", "_28528_", "_28529_",
  "_28530_", "_28531_", "_28532_", "_28533_", "_28534_", "_28535_", "_28536_", "_28537_",
  "_28538_", "_28539_", "_28540_", "_28541_", "_28542_", "_28543_", "_28544_", "_28545_",
  "_28546_", "_28553_", "_28554_", "_28555_", "_28556_", "_28558_", "_28560_", "rebuffer7711",
  "rebuffer7718", "rebuffer7719", "rebuffer7730",
]
reason = "release 1.1 adds the error flags by a functional ECO: 15 new registers on the clk and clk_cfg trees, and the 75 cells of the replaced cones swept"

# Goals on the ECO, set from the trial ECO on the rebuilt 1.0 database (run
# eco-t2). The patch copies 156 cone cells and adds 15 registers, and repair
# added 3 buffers on start nets whose new loads took them over the fanout
# limit of 8.
[[goal]]
figure = "cells_added"
max = 174

# the old cones of the six changed register inputs, repair buffers included
[[goal]]
figure = "cells_removed"
max = 75

# every start cell keeps its size and place: repair only touches new cells
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO cuts 374 nets loose (the new ones, the start nets that gained or
# lost a pin, the clock leaves and the scan links). The router also
# rerouted neighbours of the new cells, which gave 525 in the trial.
[[goal]]
figure = "nets_rerouted"
max = 525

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
