set ::clock_tree_built 1
source flow/lane/open.tcl
open_lane 12_detail_route

filler_placement $fill_cells
connect_kit_supplies
check_placement
check_supply_pins

write_db $lane_build/13_fill.odb
