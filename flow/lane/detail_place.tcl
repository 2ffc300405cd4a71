source flow/lane/open.tcl
open_lane 6_repair

detailed_placement
optimize_mirroring
check_placement
check_macros
check_power_grid -net VDD
check_power_grid -net VSS
report_utilization

write_db $lane_build/7_detail_place.odb
write_def $lane_build/placed.def
