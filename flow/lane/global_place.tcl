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

global_placement -timing_driven -routability_driven -density $place_density

check_macros
write_db $lane_build/4_global_place.odb
