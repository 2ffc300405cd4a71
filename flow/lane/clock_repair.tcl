set ::clock_tree_built 1
source flow/lane/open.tcl
open_lane 8_clock_tree $repair_corners

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "before repair"

repair_design
repair_timing -setup

lassign [report_utilization] area_before
repair_timing -hold -hold_margin $hold_margin
lassign [report_utilization] area_after
set hold_share [expr {($area_after - $area_before) / $area_after}]
puts [format "hold repair: %.0f um2, %.1f%% of the cell area" [expr {$area_after - $area_before}] [expr {100 * $hold_share}]]
if {$hold_share > $hold_area_limit} {
  error "hold buffers take over [expr {100 * $hold_area_limit}]% of the cell area"
}

detailed_placement
check_placement
estimate_parasitics -placement
report_corner_slack "after repair"

write_db $lane_build/9_clock_repair.odb
