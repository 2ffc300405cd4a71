# sequim_gc, 125 MHz grade: the top of release 1.3 implemented again for clk at 8.00 ns
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the top's own estimate of 13,000 cells

[limits]
ir_drop_pct = 1.8              # the top's share of the 3% static drop; each lane has 1.2%

[routing]
top_layer = "TopMetal1"        # the top adds TopMetal1 for signals
top_supply_layer = "TopMetal2" # and uses TopMetal2 for power

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.00               # 125 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.00              # 62.5 MHz, divided from the source of clk and edge-aligned with it
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on both clock ports
uncertainty_ns = [0.05, 0.26]

# interface budgets: each keeps its share of the period at 115 MHz, rounded up to 0.05 ns

[[timing.port]]
name = ["load_*"]              # AXI4-Stream loads, north edge: 4.3 of 8.70 ns
modes = ["func"]
input_ns = [0.0, 4.00]
output_ns = [0.0, 4.00]

[[timing.port]]
name = ["move_*"]              # move commands to the flash back end, south edge: 4.3 of 8.70 ns
modes = ["func"]
input_ns = [0.0, 4.00]
output_ns = [0.0, 4.00]

[[timing.port]]
name = ["cpl_*"]               # completion tags from the flash back end, south edge: 3.9 of 8.70 ns
modes = ["func"]
input_ns = [0.0, 3.60]
output_ns = [0.0, 3.60]

[[timing.port]]
name = ["swap_*"]              # map cache, adjacent on the west edge: 3.5 of 8.70 ns
modes = ["func"]
input_ns = [0.0, 3.25]
output_ns = [0.0, 3.25]

[[timing.port]]
name = ["axil_*"]              # AXI4-Lite on clk_cfg: 7.0 of 17.4 ns
modes = ["func"]
input_ns = [0.0, 6.45]
output_ns = [0.0, 6.45]

[[timing.port]]
name = ["scan_*"]              # tester budget at 25 MHz
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]                   # every port, in every mode
driver = "sg13g2_buf_2"
load_ff = 10.0

# sustained workload at a quarter of units live: 0.45 retired units a cycle,
# in the workload run and in every other run that prints the figure
[[goal]]
figure = "bench_retired_per_kcycle"
min = 450

[[goal]]
figure = "bench_min_retired_per_kcycle"
min = 450

# outline of release 1.2, kept so that the grade drops into the same floorplan: 2,099.04 x 2,351.16 um
[[goal]]
figure = "die_area_um2"
max = 4935200
