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

# Inputs whose port meets logic with no buffer of its own, where a setting
# asks for port buffers. Timing repair takes a port's buffer out when that
# gains slack, and sign-off wants one at every port.
set unbuffered [dict create]
if {[info exists eco_port_buffer_cell]} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [$bterm getName] in {clk clk_cfg}} {
      continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]
          && $master ne $antenna_cell} {
        lappend logic [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      }
    }
    if {[llength $logic] > 0} {
      dict set unbuffered [$bterm getName] $logic
    }
  }
}
if {[dict size $unbuffered] > 0 || [info exists eco_slew_margin]} {
  incr misses
}

# The lanes' input budgets, where a setting gives them, are targets of this
# round's repair: each input of a lane must arrive within its budget of the
# lane's register mean at the slow corner. They are held in this session
# only and are no constraint of the block.
if {[info exists eco_lane_budgets]} {
  set lane_mean [dict get [lane_insertion slow] mean]
  foreach lane {0 1 2 3} {
    lassign [clock_edge_arrival u_lane$lane/clk slow] early late
    foreach {pattern budget} $eco_lane_budgets {
      set pins [get_pins -quiet u_lane$lane/$pattern]
      if {[llength $pins] == 0} {
        error "lane budgets: no pin u_lane$lane/$pattern"
      }
      set_max_delay [expr {$late + $lane_mean + $budget}] -to $pins
    }
  }
  lassign [scene_slack slow max] worst total
  lappend summary [format "eco: lane input budgets as repair targets, worst slow setup %.3f ns" $worst]
  if {$worst < 0.0} {
    incr misses
  }
}

if {$misses == 0} {
  lappend summary "eco: nothing to repair"
} else {
  set before [llength [$block getInsts]]
  remove_fillers
  set_route_adjustments
  global_route -start_incremental
  dict for {port pins} $unbuffered {
    set box [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set inset [ord::microns_to_dbu 5.0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    insert_buffer -load_pins $pins -buffer_cell $eco_port_buffer_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_port_buffer_ -net_name eco_port_net_
    lappend summary "eco: buffer put at port $port before [llength $pins] loads"
  }

  # Slew is repaired with some of each limit in hand where a setting asks,
  # since the flow's extraction can read a long net under sign-off's.
  if {[info exists eco_slew_margin]} {
    repair_design -slew_margin $eco_slew_margin
  }
  repair_timing -setup -skip_pin_swap

  # Area is given back off the critical paths, where a setting asks, before
  # hold repair takes its share.
  if {[info exists eco_recover_power]} {
    repair_timing -recover_power $eco_recover_power -setup_margin $eco_recover_margin
  }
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
