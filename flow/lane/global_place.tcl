source flow/lane/open.tcl
open_lane 3_grid

check_constraints
check_macros
check_supply_pins

global_placement -timing_driven -routability_driven -density $place_density

check_macros
write_db $lane_build/4_global_place.odb
