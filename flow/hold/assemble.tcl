source flow/common/kit.tcl
source flow/common/checks.tcl

set hold_build $::env(HOLD_BUILD)
ord::set_thread_count 4

read_kit_lefs $::env(HOLD_MACROS)
foreach lef $::env(HOLD_BLOCK_LEFS) {
  read_lef $lef
}
read_def $hold_build/eco_spliced.def
set block [ord::get_db_block]

# the start's settings that the DEF does not carry
proc routing_layers {low high} {
  $::block setMinRoutingLayer $low
  $::block setMaxRoutingLayer $high
}
proc block_property {kind name value} {
  odb::db${kind}Property_create $::block $name $value
}
proc marked_inst {name} {
  [$::block findInst $name] setDoNotTouch 1
}
proc marked_net {name} {
  [$::block findNet $name] setDoNotTouch 1
}
source $hold_build/start_state.tcl

# Every cell keeps its place and its supplies, fillers included: the
# supplies are checked, not connected again.
check_supply_pins
check_placement
write_db $hold_build/15_eco.odb
