include = "signoff/sequim_gc_g125.limits.toml"
design = "build/g125_strobe/design.json"
patience = 4
# clk_cfg is clk divided by two at the source, with rising edges aligned
related_clocks = [["clk", "clk_cfg"]]

[files]
synth = "build/sequim_gc_g125_strobe/synth.v"
def = "build/sequim_gc_g125_strobe/final.def"
gds = "build/sequim_gc_g125_strobe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sequim_gc_g125.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sequim_gc_g125.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "gc_lane"
lef = "build/gc_lane_g125_spares/gc_lane.lef"
gds = "build/gc_lane_g125_spares/final.gds"
lib = { slow = "build/gc_lane_g125_spares/gc_lane_slow.lib", typical = "build/gc_lane_g125_spares/gc_lane_typ.lib", fast = "build/gc_lane_g125_spares/gc_lane_fast.lib" }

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
input_ns = [0.0, 4.00]
output_ns = [0.0, 4.00]

# functional ports are held at the tester's scan budget in shift
[[timing.port]]
name = ["load_*", "move_*", "cpl_*", "swap_*", "axil_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# A release of over 10,000 cells leaves the kit's extra rules out; make
# drc-extra-top runs them apart.
[decks]
extra_rules = false

# Release 1.4.1 maps the range strobe term onto spare cells of the
# released top: only wiring and vias below Metal5 change.
[frozen]
start = "build/sequim_gc_g125_spares/final.def"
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

# The ECO connects 4 new nets, routes again 5 start nets that lose a pin (four
# tie nets of the used spares and the input of the buffer ahead of
# range_written's set term) and adds a branch to 4 tapped nets, which keep
# every start wire: 13 in the trial.
[[goal]]
figure = "nets_rerouted"
max = 13

# The mended bench must fail on release 1.4's RTL and on a grade whose
# ERR_CPL counts a completion one cycle late.
[[fault]]
name = "release_1p4_rtl"
build = "rm -rf build/g125_strobe/rtl && cp -r build/g125/rtl build/g125_strobe/rtl"
fails = "bench"

[[fault]]
name = "err_cpl_one_cycle_late"
build = "patch -s -d build/g125_strobe -p1 < g125/faults/err_cpl_late.patch"
fails = "bench"

# The lockstep comparison against release 1.3.1's RTL must fail on release
# 1.1's RTL, on a packer that allocates one cycle late and on an ERR_BEAT
# that counts one cycle late, each put in place of the grade's RTL.
[[fault]]
name = "lockstep_release_1p1_rtl"
build = "rm -rf build/g125_strobe/rtl && cp -r build/eco_err_flags/rtl build/g125_strobe/rtl"
command = "make lockstep LOCKSTEP_DUT_RTL=build/g125_strobe/rtl LOCKSTEP_REF_RTL=build/eco_range_strobe/rtl"
says = "port axil_rresp"
needs = ["build/eco_err_flags/rtl/top/sequim_gc.sv"]

[[fault]]
name = "lockstep_packer_late"
build = "patch -s -d build/g125_strobe -p1 < g125/faults/packer_late.patch"
command = "make lockstep LOCKSTEP_DUT_RTL=build/g125_strobe/rtl LOCKSTEP_REF_RTL=build/eco_range_strobe/rtl"
says = "register DST_NEXT (0x014)"

[[fault]]
name = "lockstep_err_beat_late"
build = "patch -s -d build/g125_strobe -p1 < g125/faults/err_beat_late.patch"
command = "make lockstep LOCKSTEP_DUT_RTL=build/g125_strobe/rtl LOCKSTEP_REF_RTL=build/eco_range_strobe/rtl"
says = "register ERR_BEAT (0x02c)"

# The drop-in check must fail on a top pin moved by one track.
[[fault]]
name = "dropin_pin_moved"
build = "python3 tests/cases/dropin/dropin_faults.py --move-pin move_valid 0.48 0 build/sequim_gc_g125_strobe/sequim_gc.lef build/sequim_gc_g125_strobe/sequim_gc.lef"
command = "make check-dropin DROPIN_NEW_LANE_LEF=build/gc_lane_g125_spares/gc_lane.lef DROPIN_NEW_TOP_LEF=build/sequim_gc_g125_strobe/sequim_gc.lef DROPIN_NEW_TOP_DEF=build/sequim_gc_g125_strobe/final.def"
says = "FAIL  top pin move_valid: shapes differ"
needs = ["build/gc_lane_g125_spares/gc_lane.lef", "build/gc_lane_spares/gc_lane.lef", "build/sequim_gc_spares/sequim_gc.lef", "build/sequim_gc_g125_strobe/sequim_gc.lef", "build/sequim_gc_spares/final.def", "build/sequim_gc_g125_strobe/final.def"]
