source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/route.tcl
source flow/lane/config.tcl

ord::set_thread_count $lane_threads

proc open_lane {checkpoint {corners slow}} {
  if {[llength $corners] > 1} {
    read_kit_corners $corners $::lane_macros
  } else {
    read_kit_libraries $corners $::lane_macros
  }
  read_db $::lane_build/$checkpoint.odb
  read_constraints $::lane_sdc
  set_kit_parasitics
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  set_dont_use $::kit_dont_use
}
