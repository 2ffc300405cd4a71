source flow/top/open.tcl
source flow/top/clocks.tcl
source flow/top/routing.tcl
source flow/eco/eco_procs.tcl

set eco_start [top_setting ECO_START build/sequim_gc/final.odb]
set eco_patch [top_setting ECO_PATCH $top_build/cones.tcl]
file mkdir $top_build/reports

read_top_corners
read_db $eco_start
read_constraints $top_sdc
set_kit_parasitics
set_dont_use $kit_dont_use
source $eco_patch

set block [ord::get_db_block]
set report_lines {}

# every start cell, net and placement, for the figures and the exceptions
set start_masters [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# The incremental router follows every change from here on, so that only
# the nets whose pins change are routed again.
remove_fillers
set_route_adjustments
global_route -start_incremental

# new registers, built as their scan twins like every other flop, and
# named as in the new netlist so that the cones can find them
set created {}
set added_flops {}
foreach entry $eco_added {
  lassign $entry name master clock connections
  if {![info exists kit_scan_twin($master)]} {
    error "$name: $master has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $kit_scan_twin($master)] [eco_db_name $name]]
  [$inst findITerm Q] connect [odb::dbNet_create $block [eco_db_name [regsub {\$.*$} $name ""]]]
  lappend added_flops [list $inst $clock]
  lappend created $inst
}
foreach entry $eco_added {
  lassign $entry name master clock connections
  set inst [$block findInst [eco_db_name $name]]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  [$inst findITerm SCE] connect [port_net $scan_enable]
}

# new cells of the cones, with nets of their own
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_cell_name $name]]
  if {$inst eq "NULL"} {
    error "cannot create $name as $master"
  }
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend created $inst
}

# changed registers take their new inputs, and the old cones that feed
# nothing any more are swept
set old_nets {}
foreach entry $eco_changed {
  lassign $entry name pin reference
  set inst [$block findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $reference]
}
set swept [eco_sweep $old_nets]
lappend report_lines "cells created [llength $created] ([llength $added_flops] registers), swept [llength $swept]"

write_db $top_build/eco_1_netlist.odb

# Placement. Each new cell starts at the mean of the placed cells on its
# nets, and the detailed placer moves only new cells into free sites near
# there. Clock leaves, the scan chain and the nearest copies of buffered
# nets are chosen from the legal places.
eco_seed_placement $created
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach entry $added_flops {
  lassign $entry inst clock
  eco_hang_on_leaf $inst $clock
}
eco_stitch [lmap entry $added_flops {lindex $entry 0}]
eco_nearest_copies $created
write_db $top_build/eco_2_placed.odb

# routing of the nets whose pins changed
set touched [dict create]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [eco_changed_nets] {
  dict set touched [$net getName] $net
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
lappend report_lines "nets routed again [dict size $touched]"
global_route -end_incremental
set_routing_layers -signal Metal2-TopMetal1
detailed_route -output_drc $top_build/reports/eco_route_drc.rpt -verbose 1
lappend report_lines "router violations [route_violations $top_build/reports/eco_route_drc.rpt]"

filler_placement $fill_cells
global_connect
check_placement

write_db $top_build/eco_3_routed.odb

# figures for the frozen table and the goals
eco_write_changes $top_build/reports/eco_changes.txt $start_masters $start_status $swept
set report [open $top_build/reports/eco_edit.rpt w]
puts $report [join $report_lines \n]
close $report
puts [join $report_lines \n]
