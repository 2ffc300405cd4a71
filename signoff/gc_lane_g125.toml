include = "signoff/gc_lane_g125.limits.toml"
design = "build/g125/gc_lane.json"
patience = 3

[files]
synth = "build/gc_lane_g125/synth.v"
def = "build/gc_lane_g125_spares/final.def"
gds = "build/gc_lane_g125_spares/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gc_lane_g125.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gc_lane_g125.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow after synthesis"

# lane port budgets at 8.00 ns: one set for all four placements, derived in the plan
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.1, 1.0]

[[timing.port]]
name = ["fill_*"]
input_ns = [-0.1, 1.5]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["desc_*"]
input_ns = [-0.1, 3.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.1, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [-0.1, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# The spare check must fail when one cluster is taken out of the layout:
# its cells are then over 200 um from the logic around it.
[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/cases/spares/spare_faults.py build/gc_lane_g125_spares/final.def build/gc_lane_g125_spares/final.def --remove-cluster c09"
command = "make check-spares-lane CHECK_LANE_SPARES_DEF=build/gc_lane_g125_spares/final.def CHECK_LANE_SPARES_ODB=build/gc_lane_g125_spares/final.odb CHECK_LANE_SPARES_PLAN=flow/spares/gc_lane_g125.plan.csv"
says = "FAIL  distance to"
needs = ["build/gc_lane_g125_spares/final.def", "build/gc_lane_g125_spares/final.odb"]

# The drop-in check must fail on a lane pin moved by one track.
[[fault]]
name = "dropin_pin_moved"
build = "python3 tests/cases/dropin/dropin_faults.py --move-pin 'desc_data[0]' 0 0.42 build/gc_lane_g125_spares/gc_lane.lef build/gc_lane_g125_spares/gc_lane.lef"
command = "make check-dropin"
says = "FAIL  lane pin desc_data[0]: shapes differ"
needs = ["build/gc_lane_g125_spares/gc_lane.lef", "build/gc_lane_spares/gc_lane.lef", "build/sequim_gc_spares/sequim_gc.lef", "build/sequim_gc_g125_spares/sequim_gc.lef", "build/sequim_gc_spares/final.def", "build/sequim_gc_g125_spares/final.def"]
