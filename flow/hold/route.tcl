source flow/common/kit.tcl

set hold_build $::env(HOLD_BUILD)
ord::set_thread_count 4

# a scratch database from the held copy, in which only the changed nets are
# regular, the tapped ones with their start wiring fixed
read_kit_lefs $::env(HOLD_MACROS)
foreach lef $::env(HOLD_BLOCK_LEFS) {
  read_lef $lef
}
read_def $hold_build/eco_held.def

# new wiring stays below Metal5, so that Metal5 and the top metals keep
# their masks
set_routing_layers -signal Metal2-Metal4
global_route
detailed_route -output_drc $hold_build/reports/eco_route_drc.rpt -or_seed 7 -verbose 1 \
  -bottom_routing_layer Metal2 -top_routing_layer Metal4
write_def $hold_build/eco_routed.def
