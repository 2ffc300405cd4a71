# The level above joins each input net on its own metal, which the block's
# abstract does not show, so the antenna check here cannot see that wire.
# A diode beside the first gate of each input covers it.
proc place_input_diodes {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set gate {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set gate [$iterm getInst]
        break
      }
    }
    if {$gate eq {} || [[$gate getMaster] getName] eq $cell} {
      continue
    }
    set diode [odb::dbInst_create $block $master "[string map {[ _ ] _} [$bterm getName]]_diode"]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    incr count
  }
  puts "input diodes: $count"
  return $count
}

# figures that a later stage checks before it starts
proc write_stage_figures {path figures} {
  set file [open $path w]
  dict for {key value} $figures {
    puts $file [list $key $value]
  }
  close $file
}

proc read_stage_figures {path} {
  set file [open $path]
  set figures [dict create {*}[read $file]]
  close $file
  return $figures
}

# the timer takes extracted wires through a SPEF file
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::kit_extraction_rules
  write_spef $spef
  read_spef $spef
}

# One round of repair on routed wires, for whatever misses its margin at any
# corner of the session: setup, hold, or a slew, capacitance or fanout
# limit. Placed cells are locked, so only new and resized cells move, and
# only the nets on them are routed again. The fill, if any, is laid anew.
# Returns 1 when something was repaired.
proc repair_routed {title setup_margin hold_margin route_args fill_cells spef report} {
  set slack [report_corner_slack $title]
  set setup_miss 0
  set hold_miss 0
  dict for {corner checks} $slack {
    if {[lindex [dict get $checks setup] 0] < $setup_margin} { set setup_miss 1 }
    if {[lindex [dict get $checks hold] 0] < $hold_margin} { set hold_miss 1 }
  }
  tee -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set limits_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count] > 0}]
  if {!$setup_miss && !$hold_miss && !$limits_miss} {
    puts "$title: nothing to repair"
    return 0
  }
  puts "$title: repairing setup $setup_miss, hold $hold_miss, limits $limits_miss"

  remove_fillers
  set block [ord::get_db_block]
  set unchanged {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  if {$limits_miss} {
    repair_design
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # nets on new or resized cells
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
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "$title: [dict size $touched] routed nets cut loose"
  global_route -end_incremental
  detailed_route {*}$route_args
  if {[llength $fill_cells] > 0} {
    filler_placement $fill_cells
  }
  connect_kit_supplies
  check_placement
  extract_wires $spef
  report_corner_slack "$title, repaired"
  return 1
}
