set ::clock_tree_built 1
source flow/lane/open.tcl
open_lane 11_antenna $repair_corners
set_propagated_clock [all_clocks]

set report_dir $lane_build/reports
set figures [read_stage_figures $report_dir/global_route.txt]
if {[dict get $figures overflow] > 0} {
  error "global route left an overflow of [dict get $figures overflow] tracks"
}
if {[dict get $figures setup] < $route_slack_limit} {
  error "setup misses by [format %.3f [dict get $figures setup]] ns at global route"
}

detailed_route {*}$route_options -output_drc $report_dir/route_drc.rpt
check_antennas

extract_wires $report_dir/detail_route
repair_routed "detailed route" $eco_setup_margin $eco_hold_margin $route_options {} \
  $report_dir/detail_route $report_dir/detail_route.rpt
check_antennas

write_db $lane_build/12_detail_route.odb
