# the timer only warns when a name in the constraints matches nothing, so
# every such warning stops the run here
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set misses [regexp -all -inline -line {^.*(?:not found|does nothing|no valid objects).*$} $messages]
  if {[llength $misses] > 0} {
    error "constraints in $sdc match nothing:\n[join $misses \n]"
  }
}

proc check_constraints {} {
  tee -quiet -variable messages {check_setup -verbose}
  if {[string trim $messages] ne ""} {
    puts $messages
    error "check_setup is not clean"
  }
}

proc find_macro {master_name name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# macro legality
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      lappend faults "$name is $status, not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach value [$inst getLocation] {
      if {$value % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
        break
      }
    }
    set master [$inst getMaster]
    set orient [$inst getOrient]
    set allowed [list R0]
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {$orient ni $allowed} {
      lappend faults "$name has orientation $orient, its master allows $allowed"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [lindex $macros $i]
    set box_a [$a getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [lindex $macros $j]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
          && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend faults "[$a getName] overlaps [$b getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "macro placement:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] fixed, inside the core, apart"
}

# supply pins on supply nets
proc check_supply_pins {} {
  set open {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not on a supply net, such as\n[join [lrange $open 0 9] \n]"
  }
  puts "supply pins: $count, all connected"
}

# cells over the core less the macros
proc report_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  puts [format "area: core %.0f um2, macros %.0f um2, free %.0f um2" $core_area $macro_area $free_area]
  puts [format "area: %d cells, %.0f um2, utilization %.1f%%" $cells $cell_area $utilization]
  return [list $cell_area $free_area]
}

# pin edge of a placed macro
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list \
    north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
    east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# setup and hold, worst and total, at each corner of the session
proc report_corner_slack {title} {
  set figures {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side check} {max setup min hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      dict set figures $corner $check [list $worst $total]
      puts [format "%s: %-5s %-5s worst %7.3f ns, total %9.3f ns" $title $corner $check $worst $total]
    }
  }
  return $figures
}
