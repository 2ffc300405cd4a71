source flow/top/open.tcl
source flow/top/clocks.tcl
source flow/top/routing.tcl
open_top_built 9_clock_repair

set overflow [route_globally 10_global_route]
estimate_parasitics -global_routing

set report [open $top_build/reports/global_route.rpt w]
puts $report "overflow $overflow"
puts $report [report_slack "global routes"]
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $top_build/reports/global_route.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $top_build/reports/global_route.rpt

write_db $top_build/10_global_route.odb
