source flow/top/open.tcl
source flow/top/clocks.tcl
source flow/top/routing.tcl
open_top_built 13_fill extracted $top_build/reports/clock_eco_routed

set block [ord::get_db_block]
set report_lines {}

# The branches were balanced at the tree on placement estimates. Here they
# are measured on the routed wires with sign-off's parasitics at the slow
# corner. The latest lane sets the reference, since the lanes have no delay
# cells to give up. Each other branch gains or loses delay cells ahead of
# its drive buffer, and the drive buffer takes the size that lands closest.
proc probe_time {pin clock} {
  lassign [clock_edge_arrival $pin slow $clock] early late
  expr {($early + $late) / 2.0}
}

proc branch_clock {branch} {
  expr {[string match clk_cfg_tap* $branch] ? "clk_cfg" : "clk"}
}

# register branches by their mean, lane branches by the lane's register
# mean, SRAM branches by their pins plus their lead
proc routed_branches {} {
  map_register_taps
  set found [measure_clocks slow]
  set times [dict create]
  foreach key [dict keys $found tap,*] {
    dict set times [string range $key 4 end] [mean [dict get $found $key]]
  }
  foreach lane {0 1 2 3} {
    dict set times clk_tap_lane$lane [lindex [dict get $found lane$lane] 0]
  }
  foreach sram {src lba dst} {
    dict set times clk_tap_stage_$sram \
      [expr {[lindex [dict get $found u_stage_$sram] 0] + [dict get $::sram_leads u_stage_$sram]}]
  }
  return $times
}

# one sink below the drive buffer, whose arrival moves with the branch
proc branch_probe {branch} {
  if {[regexp {^clk_tap_lane([0-3])$} $branch -> lane]} {
    return u_lane$lane/clk
  }
  if {[regexp {^clk_tap_stage_([a-z]+)$} $branch -> sram]} {
    return u_stage_$sram.u_macro/A_CLK
  }
  dict for {pin head} $::pin_tap {
    if {$head eq $branch} {
      return $pin
    }
  }
  error "branch $branch has no register below it"
}

proc branch_time {branch} {
  expr {[dict get $::start $branch] + [probe_time [dict get $::probes $branch] [branch_clock $branch]] \
    - [dict get $::probe_start $branch]}
}

proc drive_cell {branch} {
  set found [dict get $::drives $branch]
  if {[llength $found] != 1} {
    error "branch $branch has [llength $found] drive buffers"
  }
  return [lindex $found 0]
}

# delay cells of a branch's chain, from the tree and from earlier rounds
proc chain_cells {branch} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${branch}_(delay|trim)_" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc insert_ahead {pin cell name} {
  set iterm [[ord::get_db_block] findITerm $pin]
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  set guarded [list [get_nets [$net getName]] [get_cells [$driver getName]] [get_cells [[$iterm getInst] getName]]]
  unset_dont_touch $guarded
  lassign [$driver getLocation] x y
  insert_buffer -load_pins [list $pin] -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}net_
  set_dont_touch $guarded
  set inserted [lindex [get_cells ${name}*] end]
  set_dont_touch $inserted
  return [get_full_name $inserted]
}

# A cell comes out of its chain: its loads join its input net, whose
# wire is routed again.
proc remove_chain_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set driver [[$input getFirstOutput] getInst]
  unset_dont_touch [list [get_cells $name] [get_cells [$driver getName]] \
    [get_nets [$input getName]] [get_nets [$output getName]]]
  set loads {}
  set load_cells {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
      lappend load_cells [get_cells [[$iterm getInst] getName]]
    }
  }
  unset_dont_touch $load_cells
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set_dont_touch [concat [list [get_cells [$driver getName]] [get_nets [$input getName]]] $load_cells]
  lappend ::rerouted $input
}

# The drive buffer takes the size whose arrival lands closest to the goal.
# Lanes take the fastest size whose arrival is within the tolerance of it.
proc size_drive {branch goal} {
  set drive [drive_cell $branch]
  set inst [[ord::get_db_block] findInst $drive]
  set built [[$inst getMaster] getName]
  unset_dont_touch [get_cells $drive]
  set times [dict create]
  foreach master $::drive_sizes {
    replace_cell [get_cells $drive] $master
    dict set times $master [branch_time $branch]
  }
  set best $built
  dict for {master time} $times {
    if {abs($time - $goal) < abs([dict get $times $best] - $goal) - 0.005} {
      set best $master
    }
  }
  replace_cell [get_cells $drive] $best
  set_dont_touch [get_cells $drive]
  if {$best ne $built} {
    $inst setPlacementStatus PLACED
  }
  return $times
}

proc branch_table {title times reference} {
  set lines [list "$title, slow corner, reference [format %.3f $reference] ns"]
  foreach branch [lsort [dict keys $times]] {
    lappend lines [format "  %-22s %7.3f ns %+7.3f ns" $branch [dict get $times $branch] \
      [expr {[dict get $times $branch] - $reference}]]
  }
  puts [join $lines \n]
  lappend ::report_lines {*}$lines
}

# delay of each cell ahead of a drive buffer, refined by what is measured
set cell_delay [dict create \
  sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.26 sg13g2_dlygate4sd1_1 0.18 sg13g2_buf_1 0.085]
set drive_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A clock gate whose own subtree ends late is moved, where a setting names
# it, up to its branch's drive buffer: its clock pin joins the drive
# buffer's output net, ahead of the branch's tap and leaf buffers. The two
# nets are routed again in the first round.
set moved_nets {}
if {[info exists gate_leads]} {
  foreach {gate branch} $gate_leads {
    set drive [lsearch -inline -regexp [lmap inst [$block getInsts] {$inst getName}] "^${branch}_drive_\\d+\$"]
    if {$drive eq ""} {
      error "gate lead: branch $branch has no drive buffer"
    }
    set target [[[$block findInst $drive] findITerm X] getNet]
    set pin [[$block findInst $gate] findITerm CLK]
    set source [$pin getNet]
    unset_dont_touch [list [get_nets [$source getName]] [get_nets [$target getName]] [get_cells $gate]]
    $pin disconnect
    $pin connect $target
    set_dont_touch [list [get_nets [$source getName]] [get_nets [$target getName]]]
    lappend moved_nets $source $target
    lappend report_lines "  $gate moved from [$source getName] to [$target getName], behind $drive"
  }
}

for {set round 1} {$round <= $routed_balance_rounds} {incr round} {
  set drives [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(clk_.*)_drive_\d+$} [$inst getName] -> branch]} {
      dict lappend drives $branch [$inst getName]
    }
  }
  set start [routed_branches]
  set lanes [lmap lane {0 1 2 3} {string cat clk_tap_lane $lane}]
  set reference [tcl::mathfunc::max {*}[lmap lane $lanes {dict get $start $lane}]]
  branch_table "round $round, routed" $start $reference

  remove_fillers
  set_route_adjustments
  global_route -start_incremental
  set unchanged {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged [$inst getName]
      $inst setPlacementStatus LOCKED
    }
  }
  set probes [dict create]
  set probe_start [dict create]
  dict for {branch time} $start {
    dict set probes $branch [branch_probe $branch]
    dict set probe_start $branch [probe_time [dict get $probes $branch] [branch_clock $branch]]
  }
  set rerouted [expr {$round == 1 ? $moved_nets : {}}]
  set changes 0

  # lanes first: each at the drive size that comes closest to the fastest
  # arrival of the latest lane
  # A branch that was the latest at the tree has no drive buffer and keeps
  # its arrival.
  set fastest {}
  foreach lane $lanes {
    if {![dict exists $drives $lane]} {
      lappend fastest [branch_time $lane]
      continue
    }
    set times [size_drive $lane 0.0]
    lappend fastest [tcl::mathfunc::min {*}[dict values $times]]
  }
  set reference [tcl::mathfunc::max {*}$fastest]
  foreach lane $lanes {
    if {![dict exists $drives $lane]} {
      lappend report_lines [format "  %-22s no drive buffer, %+.3f ns off" $lane [expr {[branch_time $lane] - $reference}]]
      continue
    }
    size_drive $lane $reference
    lappend report_lines [format "  %-22s drive %s, %+.3f ns off" $lane \
      [[[$block findInst [drive_cell $lane]] getMaster] getName] [expr {[branch_time $lane] - $reference}]]
  }

  dict for {branch time} $start {
    if {$branch in $lanes} {
      continue
    }
    if {![dict exists $drives $branch]} {
      lappend report_lines [format "  %-22s no drive buffer, %+.3f ns off" $branch [expr {$time - $reference}]]
      continue
    }
    set now [branch_time $branch]
    set count 0

    # past the reference: the last delay cell out while that helps
    foreach cell [lreverse [chain_cells $branch]] {
      set master [[[$block findInst $cell] getMaster] getName]
      set delay [expr {[dict exists $cell_delay $master] ? [dict get $cell_delay $master] : 0.1}]
      if {$now - $reference < $routed_balance_tolerance || abs($now - $delay - $reference) >= $now - $reference} {
        break
      }
      remove_chain_cell $cell
      set now [branch_time $branch]
      incr count -1
    }

    # short of it: the delay cell that brings it closest, while one helps
    while {$count < $chain_limit && $reference - $now >= $routed_balance_tolerance} {
      set left [expr {$reference - $now}]
      set cell ""
      set best_error $left
      dict for {candidate delay} $cell_delay {
        if {abs($left - $delay) < $best_error - $routed_balance_tolerance / 2} {
          set cell $candidate
          set best_error [expr {abs($left - $delay)}]
        }
      }
      if {$cell eq ""} {
        break
      }
      set before $now
      insert_ahead [drive_cell $branch]/A $cell ${branch}_trim_
      set now [branch_time $branch]
      dict set cell_delay $cell [expr {$now - $before}]
      incr count
    }

    size_drive $branch $reference
    set now [branch_time $branch]
    if {$count != 0 || abs($now - $time) > 0.001} {
      incr changes
    }
    lappend report_lines [format "  %-22s %+.3f ns from the reference, %+d cells, drive %s, %+.3f ns off" \
      $branch [expr {$time - $reference}] $count [[[$block findInst [drive_cell $branch]] getMaster] getName] \
      [expr {$now - $reference}]]
  }

  detailed_placement
  foreach name $unchanged {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }

  # nets on new or resized cells, and nets that lost a cell, are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  # a moved gate's net may have gone with a chain cell taken out
  foreach net $rerouted {
    if {![catch {$net getWire} wire] && $wire ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  lappend report_lines "round $round: $changes branches changed, [dict size $touched] nets routed again"
  global_route -end_incremental
  set_routing_layers -signal Metal2-TopMetal1
  detailed_route -output_drc $top_build/reports/clock_eco_drc.rpt -verbose 1
  lappend report_lines "round $round: router violations [route_violations $top_build/reports/clock_eco_drc.rpt]"
  filler_placement $fill_cells
  global_connect
  check_placement
  extract_wires $top_build/reports/clock_eco_routed
  if {[dict size $touched] == 0} {
    break
  }
}

set final [routed_branches]
branch_table "after the clock ECO, routed" $final \
  [tcl::mathfunc::max {*}[lmap lane {0 1 2 3} {dict get $final clk_tap_lane$lane}]]
report_clock_plan $top_build/reports/clock_eco_plan.rpt
lappend report_lines [report_slack "after the clock ECO"]

set report [open $top_build/reports/clock_eco.rpt w]
puts $report [join $report_lines \n]
close $report

write_db $top_build/14_clock_eco.odb
