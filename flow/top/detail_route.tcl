source flow/top/open.tcl
source flow/top/clocks.tcl
open_top_corners 11_antenna

# Detailed routing is long and only worth it on global routes without
# overflow and with timing nearly met.
set source [open $top_build/reports/antenna.rpt]
set previous [read $source]
close $source
regexp -line {^overflow (\d+)} $previous -> overflow
regexp -line {^\s+slow\s+setup\s+(\S+) ns} $previous -> setup
if {$overflow > $route_overflow_limit || $setup < -$route_setup_limit} {
  error "global routes not ready for detailed routing: overflow $overflow, slow setup $setup ns"
}

set_routing_layers -signal Metal2-TopMetal1
detailed_route -output_drc $top_build/reports/route_drc.rpt -verbose 1

set report [open $top_build/reports/detail_route.rpt w]
puts $report "router violations [route_violations $top_build/reports/route_drc.rpt]"
close $report

write_db $top_build/12_detail_route.odb
