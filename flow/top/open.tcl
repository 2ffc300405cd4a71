source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/route.tcl
source flow/top/config.tcl

ord::set_thread_count $top_threads

proc read_top_libraries {} {
  read_kit_libraries slow $::top_macros
  read_liberty $::lane_views/gc_lane_slow.lib
}

proc open_top {checkpoint} {
  read_top_libraries
  read_db $::top_build/$checkpoint.odb
  read_constraints $::top_sdc
  set_kit_parasitics
  set_dont_use $::kit_dont_use
}

# The lanes' timing models make the timer note that scan_en, held by case
# analysis, reaches them. Only check_setup's own counts stop the run here;
# other notes are printed.
proc check_top_constraints {} {
  tee -quiet -variable messages {check_setup -verbose}
  puts $messages
  if {[regexp -line {^Warning: There (is|are) } $messages]} {
    error "check_setup is not clean"
  }
}

# part of the spine that a cell's module belongs in, or none
# A module is named by its instance path. A register of a module can be named
# too, and then matches its bits as well, whose brackets the database escapes.
proc in_module {name module} {
  if {[string first $module $name] != 0} {
    return 0
  }
  return [expr {[string index $name [string length $module]] in {. / [ \\ $}}]
}

proc module_part {inst} {
  set name [$inst getName]
  foreach {part modules} $::module_parts {
    foreach module $modules {
      if {[in_module $name $module]} {
        return $part
      }
    }
  }
  return ""
}

# The shared macro check takes no quarter turns, which the staging SRAMs
# need, so this one also takes R90 and R270 where the master allows them.
proc check_top_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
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
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    foreach value [$inst getLocation] {
      if {$value % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
        break
      }
    }
    set master [$inst getMaster]
    set allowed [list R0]
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
    if {[$inst getOrient] ni $allowed} {
      lappend faults "$name has orientation [$inst getOrient], its master allows $allowed"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box_a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set box_b [[lindex $macros $j] getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
          && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $macros] != 7} {
    lappend faults "[llength $macros] macros, where 4 lanes and 3 staging SRAMs belong"
  }
  if {[llength $faults] > 0} {
    error "macro placement:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] fixed, inside the die, apart"
}

# every corner, for the stages from the clock tree on
proc read_top_corners {} {
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    read_liberty -corner $corner $::stdcell_dir/lib/$::stdcell_corner($corner).lib
    foreach macro $::top_macros {
      read_liberty -corner $corner $::sram_dir/lib/${macro}_$::sram_corner($corner).lib
    }
    read_liberty -corner $corner $::lane_views/gc_lane_$corner.lib
  }
}

# The port budgets count from the mean register arrival, which needs the
# tree's delays, so the constraints are read a second time once the clocks
# are propagated and the wires estimated.
proc open_top_corners {checkpoint} {
  read_top_corners
  read_db $::top_build/$checkpoint.odb
  read_constraints $::top_sdc
  set_kit_parasitics
  set_dont_use $::kit_dont_use
}

# Extracted wires go to PREFIX.spef and PREFIX_CORNER.spef.
proc open_top_built {checkpoint {parasitics placement} {prefix ""}} {
  open_top_corners $checkpoint
  set_propagated_clock [all_clocks]
  if {$parasitics eq "extracted"} {
    extract_wires $prefix
  } else {
    estimate_parasitics -$parasitics
  }
  set ::clock_tree_built 1
  read_constraints $::top_sdc
  set_propagated_clock [all_clocks]
}
