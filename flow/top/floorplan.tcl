source flow/top/open.tcl

read_kit_lefs $top_macros
read_lef $lane_views/gc_lane.lef
read_top_libraries
read_verilog $top_netlist
link_design $top_name
read_constraints $top_sdc
check_top_constraints
set_kit_parasitics

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $top_build/reports/floorplan.rpt w]

# block sizes
set lane_master [[ord::get_db] findMaster gc_lane]
set sram_master [[ord::get_db] findMaster [lindex $top_macros 0]]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_length [ord::dbu_to_microns [$sram_master getWidth]]
set sram_depth [ord::dbu_to_microns [$sram_master getHeight]]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# cell area now, and what the scan twins will add; the reset synchronizers
# keep their plain flops
set cell_area 0.0
set scan_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[info exists kit_scan_twin([$master getName])] && ![string match {u_reset_sync_c*[./]*} [$inst getName]]} {
    set twin [[ord::get_db] findMaster $kit_scan_twin([$master getName])]
    set scan_area [expr {$scan_area + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] - $area}]
    incr flop_count
  }
}

# The die height is two lanes and a channel of at most 40 um, cut down to a
# whole number of rows so that the core and the die coincide.
set channel [expr {$channel_limit - fmod(2 * $lane_height + $channel_limit + 1e-6, $row_height) + 1e-6}]
set channel [expr {round($channel * 1000) / 1000.0}]
set die_height [expr {2 * $lane_height + $channel}]

# The spine is as wide as the top's expected placed cell area needs for 56%
# of the free area, the die less lanes and staging SRAMs.
set placed_area [expr {($cell_area + $scan_area) * $expected_growth}]
set block_area [expr {4 * $lane_width * $lane_height + 3 * $sram_length * $sram_depth}]
set spine_exact [expr {($placed_area / $target_utilization + $block_area) / $die_height - 2 * $lane_width}]
set die_width [expr {ceil((2 * $lane_width + $spine_exact) / $site_width - 1e-6) * $site_width}]

# a later implementation keeps the released outline, so that it drops in
if {[info exists fixed_die_width]} {
  set die_width $fixed_die_width
}
set spine [expr {$die_width - 2 * $lane_width}]
set free_area [expr {$die_width * $die_height - $block_area}]

puts $report [format "cells %d, area %.0f um2; %d flops add %.0f um2 as scan twins" $cell_count $cell_area $flop_count $scan_area]
puts $report [format "expected placed area %.0f um2 (x%.2f for repair and the clock tree)" $placed_area $expected_growth]
puts $report [format "lane %.2f x %.2f um, staging SRAM %.2f x %.2f um, channel %.2f um" $lane_width $lane_height $sram_length $sram_depth $channel]
puts $report [format "spine %.2f um (%.2f needed), die %.2f x %.2f um" $spine $spine_exact $die_width $die_height]
puts $report [format "free area %.0f um2, expected utilization %.1f%%" $free_area [expr {100.0 * $placed_area / $free_area}]]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
make_kit_tracks
set_routing_layers -signal Metal2-TopMetal1

# lanes flush with the die, pin edges facing the spine
set spine_west $lane_width
set spine_east [expr {$die_width - $lane_width}]
set north_y [expr {$lane_height + $channel}]
foreach {lane x y orient} [list \
    0 0 $north_y R0 \
    1 $spine_east $north_y MY \
    2 0 0 R0 \
    3 $spine_east 0 MY] {
  set inst [find_macro gc_lane u_lane$lane]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# staging SRAMs turned into a column on the east side of the spine, pins
# west, with u_stage_lba across the middle of the die
set column_east [expr {floor(($spine_east - $sram_gap) / $site_width) * $site_width}]
set column_west [expr {$column_east - $sram_depth}]
set middle_y [expr {round(($die_height - $sram_length) / 2 / $row_height) * $row_height}]
set sram_y [dict create \
  u_stage_src [expr {$middle_y + $sram_length + $sram_gap}] \
  u_stage_lba $middle_y \
  u_stage_dst [expr {$middle_y - $sram_length - $sram_gap}]]
dict for {name y} $sram_y {
  set inst [find_macro [lindex $top_macros 0] $name*]
  place_macro -macro_name [$inst getName] -location [list $column_west $y] -orientation R270 -exact
  $inst setPlacementStatus FIRM
  dict set sram_inst $name $inst
}
set column_south [dict get $sram_y u_stage_dst]
set column_north [expr {[dict get $sram_y u_stage_src] + $sram_length}]
check_top_macros

# the SRAM pins must face the logic strip
dict for {name inst} $sram_inst {
  foreach pin {A_CLK B_CLK A_ADDR[0] B_DOUT[31]} {
    if {[[[$inst findITerm $pin] getBBox] xMin] != [[$inst getBBox] xMin]} {
      error "$name pin $pin is not on the west edge"
    }
  }
}

# and the lane pins face the spine
foreach lane {0 1 2 3} {
  set inst [find_macro gc_lane u_lane$lane]
  set box [$inst getBBox]
  set pin_x [[[$inst findITerm clk] getBBox] xMin]
  if {$lane % 2 == 0 ? $pin_x < [$box xMax] - [$box dx] / 10 : $pin_x > [$box xMin] + [$box dx] / 10} {
    error "the pins of u_lane$lane do not face the spine"
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Metal1 to Metal4 are closed to signals over the SRAM column, so wires to
# the east lanes cross it on Metal5 and run along it on TopMetal1. The
# blockage stops 1 um short of the west edge to keep the SRAM pins open.
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  create_obstruction -region [list [expr {$column_west + 1.0}] $column_south $column_east $column_north] -layer $layer -except_pg
}

# the channels between the lanes stay free for wires, but buffers may use them
foreach x [list 0 $spine_east] {
  create_blockage -region [list $x [expr {$lane_height + $macro_halo}] [expr {$x + $lane_width}] [expr {$north_y - $macro_halo}]] -soft
}

# The rows along the north and south edges of the spine stay empty: a
# port's Metal2 shape there closes the pins of a cell below it.
create_blockage -region [list $spine_west 0 $spine_east $row_height]
create_blockage -region [list $spine_west [expr {$die_height - $row_height}] $spine_east $die_height]

# The map cache wires leave the west channel into the spine beside the tag
# pool, so the cells there are kept sparse to leave tracks for them.
create_blockage -region [list $spine_west [expr {$lane_height - $mouth_span}] \
  [expr {$spine_west + $mouth_depth}] [expr {$north_y + $mouth_span}]] -max_density $mouth_density

# Loads, AXI4-Lite, clocks, resets and scan enter at the north end of the
# spine, moves and completions leave at its south end, and the map cache
# sits on the west edge in the mouth of the channel between u_lane0 and
# u_lane2.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  return $names
}
set strip_x [expr {($spine_west + $column_west) / 2}]
place_pin -pin_name clk -layer Metal4 -location [list [expr {$strip_x - $clock_pin_spacing / 2}] $die_height] -force_to_die_boundary
place_pin -pin_name clk_cfg -layer Metal4 -location [list [expr {$strip_x + $clock_pin_spacing / 2}] $die_height] -force_to_die_boundary
set spine_span [expr {$spine_west + $pin_margin}]-[expr {$spine_east - $pin_margin}]
set_io_pin_constraint -region top:$spine_span -pin_names [port_names {load_* axil_* rst_n rst_cfg_n scan_*}]
# the south pins stay clear of the SRAM column, which the wires to them
# would otherwise have to pass on its short south end
set_io_pin_constraint -region bottom:[expr {$spine_west + $pin_margin}]-[expr {$column_west - $macro_halo}] \
  -pin_names [port_names {move_* cpl_*}]
set_io_pin_constraint -region left:[expr {$lane_height + 1.0}]-[expr {$north_y - 1.0}] -pin_names [port_names {swap_*}]
# The end rows' rails reach the north and south edges, and their via
# stacks under each TopMetal1 strap would short a pin placed there.
set strap_windows {}
for {set x $topmetal1_offset} {$x < $die_width} {set x [expr {$x + $topmetal1_pitch}]} {
  lappend strap_windows [list [expr {$x - $strap_clearance}] [expr {$x + $strap_clearance}]]
}
set excluded {}
foreach window $strap_windows {
  foreach edge {top bottom} {
    lappend excluded -exclude $edge:[join $window -]
  }
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks {*}$excluded

# The pin placer packs the south pins at the east end of their range, next
# to their drivers, which overfills the routing there. They are spread
# evenly over the range in the order it chose.
set south_pins {}
foreach name [port_names {move_* cpl_*}] {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend south_pins [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
set south_pins [lsort -integer -index 1 $south_pins]
set slots {}
for {set x [expr {ceil(($spine_west + $pin_margin) / 0.48) * 0.48}]} {$x < $column_west - $macro_halo} {set x [expr {$x + 0.48}]} {
  set free 1
  foreach window $strap_windows {
    if {$x > [lindex $window 0] - 0.5 && $x < [lindex $window 1] + 0.5} {
      set free 0
    }
  }
  if {$free} {
    lappend slots $x
  }
}
set step [expr {double([llength $slots]) / [llength $south_pins]}]
set index 0
foreach entry $south_pins {
  lassign $entry name x layer
  set target [lindex $slots [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name $name -layer $layer -location [list $target 0] -force_to_die_boundary
  incr index
}

# A later implementation takes every signal pin from the released abstract
# and checks that each lands exactly there.
if {[info exists fixed_pin_table]} {
  set table [open $fixed_pin_table]
  set placed 0
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
      continue
    }
    lassign [split $line ,] name layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    foreach want [list $x1 $y1 $x2 $y2] have $found {
      if {abs($want - $have) > 0.0005} {
        error "pin $name landed at $found, not at $x1 $y1 $x2 $y2"
      }
    }
    incr placed
  }
  close $table
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$placed != $signal_pins} {
    error "$placed pins in $fixed_pin_table, $signal_pins signal pins in the design"
  }
  puts $report "pins: all $placed taken from $fixed_pin_table"
}

# pins by edge and layer
set edges {}
set top_dbu [ord::microns_to_dbu $die_height]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == $top_dbu} {
        set edge north
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box xMin] == 0} {
        set edge west
      } else {
        set edge east
      }
      dict incr edges "$edge edge in [[$box getTechLayer] getName]"
    }
  }
}
dict for {place count} $edges {
  puts $report "pins: $count on the $place"
}

# parts of the spine: the logic strip west of the SRAM column, and the full
# spine width beyond both ends of the column
set strip_west [expr {$spine_west + $macro_halo}]
set strip_east [expr {$column_west - $macro_halo}]
set north_end [expr {$column_north + $macro_halo}]
set south_end [expr {$column_south - $macro_halo}]
set part_boxes [dict create \
  north [list [list $strip_west $north_end [expr {$spine_east - $macro_halo}] $die_height] \
              [list $strip_west [expr {[dict get $sram_y u_stage_src] + $sram_length / 2}] $strip_east $north_end]] \
  middle [list [list $strip_west [expr {$middle_y - $middle_span}] $strip_east [expr {$middle_y + $sram_length + $middle_span}]]] \
  south [list [list $strip_west 0 [expr {$spine_east - $macro_halo}] $south_end] \
              [list $strip_west $south_end $strip_east [expr {[dict get $sram_y u_stage_dst] + $sram_length / 2}]]]]
puts $report [format "logic strip x %.2f to %.2f um (%.2f um), SRAM column x %.2f to %.2f, y %.2f to %.2f" \
  $strip_west $strip_east [expr {$strip_east - $strip_west}] $column_west $column_east $column_south $column_north]

# The placer takes a region as a fence closed to all other cells, so the
# parts are kept as a property, and global placement pulls each module into
# its part before the cells are spread.
odb::dbStringProperty_create $block part_boxes $part_boxes
foreach {part modules} $module_parts {
  foreach module $modules {
    set found 0
    foreach inst [$block getInsts] {
      if {[in_module [$inst getName] $module]} {
        incr found
      }
    }
    if {$found == 0} {
      error "no cell of $module"
    }
    puts $report "part $part: $found cells of $module"
  }
}

source flow/top/clock_trunk.tcl

close $report
write_db $top_build/1_floorplan.odb
