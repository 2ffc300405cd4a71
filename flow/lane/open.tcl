source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/lane/config.tcl

ord::set_thread_count $lane_threads

proc open_lane {checkpoint} {
  read_kit_libraries slow $::lane_macros
  read_db $::lane_build/$checkpoint.odb
  read_constraints $::lane_sdc
  set_kit_parasitics
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  set_dont_use $::kit_dont_use
}
