source flow/common/kit.tcl
source scripts/check_inputs.tcl

set level $::env(CHECK_LEVEL)
set odb_path $::env(CHECK_ODB)
set out_dir $::env(CHECK_VIEWS)
if {$level eq "gc_lane"} {
  read_kit_libraries slow {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
} else {
  read_kit_libraries slow {RM_IHPSG13_2P_512x32_c2_bm_bist}
  read_liberty [lane_liberty slow]
}
set sdc [constraints_file $level func]
read_db $odb_path
read_sdc $sdc
puts "constraints $sdc: [clock_periods]"
set_kit_parasitics

# the placement estimate stands in for extraction until the levels are routed
estimate_parasitics -placement -spef_file $out_dir/$level.spef
write_verilog $out_dir/$level.v
