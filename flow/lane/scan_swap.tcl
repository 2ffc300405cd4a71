source flow/lane/open.tcl
open_lane 1_floorplan

check_clock_gate_test_enables $scan_enable
swap_scan_flops $scan_enable

write_db $lane_build/2_scan_swap.odb
