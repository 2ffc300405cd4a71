source flow/lane/open.tcl
open_lane 5_scan_stitch

# planned reset trees, which the repairs below leave alone
if {[info exists reset_trees]} {
  source flow/common/reset.tcl
  foreach driver $reset_trees {
    build_reset_tree $driver $reset_fanout $reset_leaf_cell $reset_upper_cell
  }
}

estimate_parasitics -placement
buffer_ports
repair_design
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
}
report_utilization

write_db $lane_build/6_repair.odb
