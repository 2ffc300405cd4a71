source flow/common/kit.tcl
source flow/common/checks.tcl

set spare_build $::env(SPARE_BUILD)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
ord::set_thread_count 4

read_kit_lefs $::env(SPARE_MACROS)
foreach lef $::env(SPARE_BLOCK_LEFS) {
  read_lef $lef
}
read_def $spare_build/spares_spliced.def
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
source $spare_build/start_state.tcl

# supplies joined and checked before the spares are marked
connect_kit_supplies
check_supply_pins
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr spares
  }
}

# the fillers are joined too; the global connection leaves the marked
# spares as they are
filler_placement $fill_cells
connect_kit_supplies
check_supply_pins
check_placement
puts "spares: $spares cells marked against repair"
write_db $spare_build/$::env(SPARE_RESULT).odb
