source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/spares/tables.tcl

set spare_build $::env(SPARE_BUILD)
file mkdir $spare_build
set tie_limit 8
ord::set_thread_count 4

read_db $::env(SPARE_START)
set block [ord::get_db_block]
set wide_cell [ord::microns_to_dbu 10.0]
set plan [read_csv_records $::env(SPARE_PLAN)]
set mix [read_csv_records $::env(SPARE_CLUSTER)]
set mix_count [dict create]
foreach item $mix {
  dict set mix_count [dict get $item function] [dict get $item count]
}

# Settings that the DEF does not carry, for the database that is rebuilt
# from the spliced DEF: the routing layers, the block's properties and the
# marks against repair.
set state [open $spare_build/start_state.tcl w]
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

# fillers out, every start cell held where it is
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Each cluster's cells start at its planned centre, and the detailed placer
# spreads them over the nearest free sites. The flops go first, because only
# the wider gaps take them.
set spares {}
foreach wide {1 0} {
  set placing {}
  foreach cluster $plan {
    set prefix spare_[dict get $cluster cluster]
    set x [ord::microns_to_dbu [dict get $cluster x]]
    set y [ord::microns_to_dbu [dict get $cluster y]]
    foreach item $mix {
      set master [[ord::get_db] findMaster [dict get $item master]]
      if {$master eq "NULL"} {
        error "no master [dict get $item master]"
      }
      if {([$master getWidth] > $wide_cell) != $wide} {
        continue
      }
      for {set index 0} {$index < [dict get $item count]} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_[dict get $item function]_$index]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        lappend placing $inst
      }
    }
  }
  detailed_placement
  foreach inst $placing {
    $inst setPlacementStatus LOCKED
  }
  lappend spares {*}$placing
}
check_placement
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}

# Tie nets. Each cluster's inputs go to its own tie cells in the order of the
# mix, up to the fanout limit on each.
set tie_nets 0
foreach cluster $plan {
  set prefix spare_[dict get $cluster cluster]
  set loads [dict create 0 {} 1 {}]
  foreach item $mix {
    for {set index 0} {$index < [dict get $item count]} {incr index} {
      set inst [$block findInst ${prefix}_[dict get $item function]_$index]
      foreach tie [dict get $item inputs] {
        lassign [split $tie =] pin level
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "[$inst getName] has no pin $pin"
        }
        dict lappend loads $level $iterm
      }
    }
  }
  foreach {level function pin} {1 tiehi L_HI 0 tielo L_LO} {
    set ties [dict get $mix_count $function]
    set needed [expr {([llength [dict get $loads $level]] + $tie_limit - 1) / $tie_limit}]
    if {$needed > $ties} {
      error "$prefix: [llength [dict get $loads $level]] inputs tied to $level need $needed $function cells, the mix has $ties"
    }
    set index 0
    foreach iterm [dict get $loads $level] {
      set tie [expr {$index / $tie_limit}]
      set net [$block findNet ${prefix}_${function}_${tie}_net]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_${function}_${tie}_net]
        [[$block findInst ${prefix}_${function}_$tie] findITerm $pin] connect $net
        incr tie_nets
      }
      $iterm connect $net
      incr index
    }
  }
}

# Supplies are joined and checked before the spares are marked, because the
# global connection skips a marked cell.
connect_kit_supplies
check_supply_pins
foreach inst $spares {
  $inst setDoNotTouch 1
}

puts "spares: [llength $plan] clusters, [llength $spares] cells, $tie_nets tie nets"
file mkdir $spare_build
write_db $spare_build/spares_placed.odb
write_def $spare_build/spares_placed.def
