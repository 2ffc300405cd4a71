source flow/lane/open.tcl
open_lane 3_grid

check_constraints
check_macros
check_supply_pins

# fences, which the placer closes to all other cells; a member is named by
# its instance path, or by a register whose bits it takes
if {[info exists fences]} {
  set block [ord::get_db_block]
  foreach {name box members} $fences {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      foreach member $members {
        if {[string first $member $inst_name] == 0
            && [string index $inst_name [string length $member]] in {. / [ \\ $}} {
          $group addInst $inst
          incr count
        }
      }
    }
    puts "fence $name: $count cells in $box"
  }
}

# Modules with a band are pulled into it after a first placement by wire
# length alone, and the full placement starts from there. The strip east of
# the lower bitmap is the only way between the bands, so logic that strays
# into the wrong band crowds it.
if {[info exists module_bands]} {
  set block [ord::get_db_block]
  global_placement -skip_nesterov_place
  set pulled 0
  foreach {box members} $module_bands {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      set member 0
      foreach module $members {
        if {[string first $module $inst_name] == 0
            && [string index $inst_name [string length $module]] in {. / [ \\ $}} {
          set member 1
        }
      }
      if {!$member || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      set inside_x [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}]
      set inside_y [expr {min(max($y, $y1), $y2 - [[$inst getMaster] getHeight])}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr pulled
      }
    }
  }
  puts "bands: $pulled cells pulled into their band"
  global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -routability_driven -density $place_density
}

check_macros
write_db $lane_build/4_global_place.odb
