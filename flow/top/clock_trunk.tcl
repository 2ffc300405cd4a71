proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $::dbu)}]
  set target_y [expr {round($y * $::dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_x < [$box xMin] || $target_x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row for [$inst getName] at $x $y"
  }
  set origin [[$best getBBox] xMin]
  set site [[$best getSite] getWidth]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {$origin + ($target_x - $origin) / $site * $site}] [[$best getBBox] yMin]
  $inst setPlacementStatus FIRM
}

proc clock_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_on_row $inst $x $y
  lappend ::trunk_cells $name
  return $output
}

proc pin_center {inst_name pin} {
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set block [ord::get_db_block]
set trunk_cells {}
set clk_net [[$block findBTerm clk] getNet]
set cfg_net [[$block findBTerm clk_cfg] getNet]
set clk_sinks [$clk_net getITerms]
set cfg_sinks [$cfg_net getITerms]
set lane_pin_y {}
foreach lane {0 1 2 3} {
  dict set lane_pin_y $lane [lindex [pin_center u_lane$lane clk] 1]
}
set sram_pin_y {}
dict for {name inst} $sram_inst {
  dict set sram_pin_y $name [lindex [pin_center [$inst getName] A_CLK] 1]
}
# tap and branch positions
set east_tap_x [expr {$strip_east - $tap_inset - [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_cell] getWidth]]}]
set west_tap_x [expr {$strip_west + $tap_inset}]
set side_x [expr {$strip_x + 20.0}]
set middle_tap_y [expr {$die_height / 2}]
set north_tap_y [expr {([dict get $lane_pin_y 0] + $north_end) / 2}]
set south_tap_y [expr {([dict get $lane_pin_y 2] + $south_end) / 2}]

# The trunk runs from the north pin to the middle of the die and splits
# there into equal north and south branches, so that taps at the same level
# arrive together. The trees below the taps come with the clock tree.
set root [clock_buffer clk_trunk_root $trunk_cell $clk_net $strip_x [expr {$die_height - 12.0}]]
set center [clock_buffer clk_trunk_center $trunk_cell $root $strip_x [expr {$middle_tap_y + 12.0}]]
set north [clock_buffer clk_trunk_north $trunk_cell $center $strip_x [dict get $lane_pin_y 0]]
set south [clock_buffer clk_trunk_south $trunk_cell $center $strip_x [dict get $lane_pin_y 2]]
set middle [clock_buffer clk_trunk_middle $trunk_cell $center $strip_x $middle_tap_y]

# taps: one for each lane and staging SRAM, three for the registers
set taps [dict create]
dict set taps lane0 [clock_buffer clk_tap_lane0 $tap_cell $north $west_tap_x [dict get $lane_pin_y 0]]
dict set taps lane1 [clock_buffer clk_tap_lane1 $tap_cell $north $east_tap_x [dict get $lane_pin_y 1]]
dict set taps lane2 [clock_buffer clk_tap_lane2 $tap_cell $south $west_tap_x [dict get $lane_pin_y 2]]
dict set taps lane3 [clock_buffer clk_tap_lane3 $tap_cell $south $east_tap_x [dict get $lane_pin_y 3]]
dict set taps u_stage_src [clock_buffer clk_tap_stage_src $tap_cell $north $east_tap_x [dict get $sram_pin_y u_stage_src]]
dict set taps u_stage_lba [clock_buffer clk_tap_stage_lba $tap_cell $middle $east_tap_x [dict get $sram_pin_y u_stage_lba]]
dict set taps u_stage_dst [clock_buffer clk_tap_stage_dst $tap_cell $south $east_tap_x [dict get $sram_pin_y u_stage_dst]]
dict set taps north [clock_buffer clk_tap_north $tap_cell $north $strip_x $north_tap_y]
dict set taps middle [clock_buffer clk_tap_middle $tap_cell $middle $side_x $middle_tap_y]
dict set taps south [clock_buffer clk_tap_south $tap_cell $south $strip_x $south_tap_y]

# lanes and SRAMs on their own taps, registers and clock gates by module
# part for now; global placement moves them to the nearest register tap
foreach iterm $clk_sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[regexp {^u_lane([0-3])$} $name -> lane]} {
    set tap lane$lane
  } elseif {[regexp {^(u_stage_[a-z]+)[./]u_macro$} $name -> sram]} {
    set tap $sram
  } elseif {[module_part $inst] ne ""} {
    set tap [module_part $inst]
  } else {
    set tap middle
  }
  $iterm disconnect
  $iterm connect [dict get $taps $tap]
}

# the clk_cfg tree serves the register file and its reset synchronizer
set cfg_root [clock_buffer clk_cfg_root $trunk_cell $cfg_net $side_x [expr {$die_height - 12.0}]]
set cfg_tap [clock_buffer clk_cfg_tap $tap_cell $cfg_root $side_x $north_tap_y]
foreach iterm $cfg_sinks {
  $iterm disconnect
  $iterm connect $cfg_tap
}
set_dont_touch [get_cells $trunk_cells]

# The lanes' own insertion in their timing view sets how far their taps
# must lead the register taps once the trees below are built.
set lane_view [open $lane_views/gc_lane_slow.lib]
set lane_text [read $lane_view]
close $lane_view
set lane_insertion "not given"
set arc [string first max_clock_tree_path $lane_text]
if {$arc >= 0 && [regexp -start $arc {values\s*\(\s*"\s*([0-9.]+)} $lane_text -> value]} {
  set lane_insertion [format "%.3f ns" $value]
}
puts $report "clock trunk: [llength $trunk_cells] buffers, lane insertion $lane_insertion in the lane's slow view"
foreach name [lsort [dict keys $taps]] {
  set net [dict get $taps $name]
  puts $report [format "  tap %-12s %5d sinks" $name [expr {[llength [$net getITerms]] - 1}]]
}
puts $report [format "  tap %-12s %5d sinks" clk_cfg [expr {[llength [$cfg_tap getITerms]] - 1}]]
