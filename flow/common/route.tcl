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

# The timer takes extracted wires through SPEF files: one nominal file,
# PREFIX.spef, and a scaled copy for each corner, PREFIX_CORNER.spef.
proc extract_wires {prefix {corners {}}} {
  dict for {layer ohms} [kit_cut_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::kit_extraction_rules
  write_spef $prefix.spef
  foreach corner [array names ::kit_capacitance_scale] {
    scale_spef $prefix.spef ${prefix}_$corner.spef $::kit_capacitance_scale($corner)
  }
  read_wires $prefix $corners
}

proc scale_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  set found 0
  while {[gets $input line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$found} {
    error "$source has no capacitance unit"
  }
}

# Each corner of a session gets its own file. A session of one corner
# names it, since its only scene has no corner name.
proc read_wires {prefix {corners {}}} {
  if {[llength $corners] == 1} {
    read_spef ${prefix}_[lindex $corners 0].spef
    return
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    if {![info exists ::kit_capacitance_scale($corner)]} {
      error "session corner $corner has no extraction scale"
    }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# One round of repair on routed wires, for whatever misses its margin at any
# corner of the session: setup, hold, or a slew, capacitance or fanout
# limit. Placed cells are locked, so only new and resized cells move, and
# only the nets on them are routed again. The fill, if any, is laid anew.
# Returns 1 when something was repaired.
proc repair_routed {title setup_margin hold_margin route_args fill_cells wires report} {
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
  extract_wires $wires
  report_corner_slack "$title, repaired"
  return 1
}
