set ::clock_tree_built 1
source flow/lane/open.tcl
open_lane 10_global_route $repair_corners
set_propagated_clock [all_clocks]

# the routes live only in the session that made them, so they are made again
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

write_db $lane_build/11_antenna.odb
