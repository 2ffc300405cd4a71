source flow/top/open.tcl
source flow/top/clocks.tcl
source flow/top/routing.tcl
open_top_built 14_clock_eco extracted $top_build/reports/eco_routed

set block [ord::get_db_block]
set summary [list [report_slack "routed"]]

# Ends that miss setup, or hold by less than eco_hold_margin, on the
# extracted routes are repaired in one round: the fill comes out, the
# changed nets are routed again and the fill goes back. With nothing to
# repair the database passes through unchanged.
set misses 0
foreach scene {slow typ fast} {
  foreach {delay limit} [list max 0.0 min $eco_hold_margin] {
    lassign [scene_slack $scene $delay] worst total
    if {$worst ne "" && $worst < $limit} {
      incr misses
    }
  }
}

if {$misses == 0} {
  lappend summary "eco: nothing to repair"
} else {
  set before [llength [$block getInsts]]
  remove_fillers
  set_route_adjustments
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  set_routing_layers -signal Metal2-TopMetal1
  detailed_route -output_drc $top_build/reports/eco_route_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement
  extract_wires $top_build/reports/eco_repaired
  lappend summary "eco: $misses corner checks missed, cells $before before the round"
  lappend summary "eco: router violations [route_violations $top_build/reports/eco_route_drc.rpt]"
  lappend summary [report_slack "after the round"]
}

set report [open $top_build/reports/eco.rpt w]
puts $report [join $summary \n]
close $report

write_db $top_build/15_eco.odb
