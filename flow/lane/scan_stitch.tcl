source flow/lane/open.tcl
open_lane 4_global_place

stitch_scan_chains $scan_inputs $scan_outputs

write_db $lane_build/5_scan_stitch.odb
