source flow/top/open.tcl
open_top 3_power_grid
check_top_constraints
check_top_macros
check_supply_pins

set block [ord::get_db_block]

# fences, which the placer closes to all other cells
if {[info exists fences]} {
  foreach {name box modules} $fences {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      foreach module $modules {
        if {[in_module [$inst getName] $module]} {
          $group addInst $inst
          incr members
        }
      }
    }
    puts "fence $name: $members cells in $box"
  }
}

# wire length alone first, then each module group is pulled into its part
# of the spine, and the full placement starts from there
global_placement -skip_nesterov_place
set part_boxes [[odb::dbStringProperty_find $block part_boxes] getValue]
proc inside_part {inst boxes} {
  lassign [$inst getLocation] x y
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}
set pulled 0
foreach inst [$block getInsts] {
  set part [module_part $inst]
  if {$part eq "" || [$inst isFixed] || [inside_part $inst [dict get $part_boxes $part]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach box [dict get $part_boxes $part] {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    set inside_x [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}]
    set inside_y [expr {min(max($y, $y1), $y2 - [[$inst getMaster] getHeight])}]
    set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set target [list $inside_x $inside_y]
    }
  }
  $inst setLocation {*}$target
  incr pulled
}
puts "parts: $pulled cells pulled into their part of the spine"
global_placement -skip_initial_place -density $place_density -timing_driven -routability_driven

# how well each module kept to its part
set counts {}
foreach inst [$block getInsts] {
  set part [module_part $inst]
  if {$part ne "" && ![$inst isFixed]} {
    dict incr counts $part,all
    dict incr counts $part,inside [inside_part $inst [dict get $part_boxes $part]]
  }
}
foreach part [dict keys $part_boxes] {
  puts "part $part: [dict get $counts $part,inside] of [dict get $counts $part,all] cells inside"
}

# each register joins the register tap nearest to it
set taps {}
foreach name {clk_tap_north clk_tap_middle clk_tap_south} {
  set inst [$block findInst $name]
  dict set taps $name [list [[$inst findITerm X] getNet] [lindex [$inst getLocation] 1]]
}
set moved 0
dict for {name tap} $taps {
  foreach iterm [[lindex $tap 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set y [lindex [[$iterm getInst] getLocation] 1]
    set nearest ""
    dict for {other entry} $taps {
      set distance [expr {abs($y - [lindex $entry 1])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    if {$nearest ne $name} {
      $iterm disconnect
      $iterm connect [lindex [dict get $taps $nearest] 0]
      incr moved
    }
  }
}
puts "clock taps: $moved registers moved to a nearer tap"
foreach name [dict keys $taps] {
  puts [format "  %-16s %5d sinks" $name [expr {[llength [[lindex [dict get $taps $name] 0] getITerms]] - 1}]]
}

check_top_macros
write_db $top_build/4_global_place.odb
write_def $top_build/4_global_place.def
