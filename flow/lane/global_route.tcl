set ::clock_tree_built 1
source flow/lane/open.tcl
open_lane 9_clock_repair $repair_corners
set_propagated_clock [all_clocks]

place_input_diodes $antenna_cell
detailed_placement
check_placement
connect_kit_supplies

foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set report_dir $lane_build/reports
file mkdir $report_dir
tee -variable route_log [list global_route -congestion_report_file $report_dir/congestion.rpt -verbose]

# overflow as the router totals it
set overflow 0
foreach line [split $route_log \n] {
  if {[regexp {^\s*Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}

estimate_parasitics -global_routing
set slack [report_corner_slack "global route"]
set worst_setup [tcl::mathfunc::min {*}[lmap corner [dict keys $slack] { lindex [dict get $slack $corner setup] 0 }]]
set worst_hold [tcl::mathfunc::min {*}[lmap corner [dict keys $slack] { lindex [dict get $slack $corner hold] 0 }]]
puts [format "global route: overflow %d, setup %.3f ns, hold %.3f ns" $overflow $worst_setup $worst_hold]
write_stage_figures $report_dir/global_route.txt \
  [dict create overflow $overflow setup $worst_setup hold $worst_hold]

write_db $lane_build/10_global_route.odb
