source flow/common/kit.tcl

set hold_build $::env(HOLD_BUILD)
ord::set_thread_count 4

read_db $::env(HOLD_START)
set block [ord::get_db_block]

proc hold_use {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
    error "$name is no marked spare"
  }
  $inst setDoNotTouch 0
  dict set ::used $name 1
}

proc hold_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc hold_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "no instance $inst_name or net $net_name"
  }
  if {[$inst isDoNotTouch]} {
    error "$inst_name is marked against change"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  incr ::connected
}

# Settings that the DEF does not carry, for the database that is rebuilt
# from the routed DEF: the routing layers, the block's properties and the
# marks against repair, the used spares' marks lifted.
set used [dict create]
set connected 0
source $hold_build/eco_plan.tcl

set state [open $hold_build/start_state.tcl w]
puts $state [list routing_layers [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
foreach property [odb::dbProperty_getProperties $block] {
  set kind [lindex {String Bool Int Double} [$property getType]]
  if {$kind eq ""} {
    error "property [$property getName] has a type that is not kept"
  }
  puts $state [list block_property $kind [$property getName] [$property getValue]]
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $state [list marked_inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $state [list marked_net [$net getName]]
  }
}
close $state

puts "hold edit: [dict size $used] spares used, $connected pins connected"
write_def $hold_build/eco_edited.def
