source flow/top/open.tcl
open_top 6_repair

detailed_placement
optimize_mirroring
check_placement
check_top_macros

global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_top_constraints

write_db $top_build/7_detail_place.odb
write_def $top_build/placed.def
