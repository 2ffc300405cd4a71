source flow/lane/open.tcl
open_lane 5_scan_stitch

estimate_parasitics -placement
buffer_ports
repair_design
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
}
report_utilization

write_db $lane_build/6_repair.odb
