source flow/lane/open.tcl

read_kit_lefs $lane_macros
read_kit_libraries slow $lane_macros
read_verilog $lane_netlist
link_design $lane_top
read_constraints $lane_sdc
check_constraints

# outline and rows
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
make_kit_tracks

# memories
set bitmap_hi [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *u_bitmap_hi*]
set bitmap_lo [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *u_bitmap_lo*]
set revmap [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *u_revmap*]
set bitmap_height [ord::dbu_to_microns [[$bitmap_hi getMaster] getHeight]]

place_macro -macro_name [$bitmap_hi getName] -orientation R0 \
  -location [list $core_margin_x [expr {$core_top - $bitmap_height}]]
place_macro -macro_name [$bitmap_lo getName] -orientation MX \
  -location [list $core_margin_x [expr {$core_margin_y + $bitmap_lo_bottom}]]
place_macro -macro_name [$revmap getName] -orientation MX \
  -location [list $core_margin_x $core_margin_y]
foreach {macro side} [list $bitmap_hi south $bitmap_lo north $revmap north] {
  set found [macro_pin_side $macro]
  puts "[$macro getName]: [$macro getOrient], pins face $found"
  if {$found ne $side} {
    error "[$macro getName] has its pins facing $found instead of $side"
  }
}
check_macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins on the east edge
# name order from the bottom up puts the descriptor port beside the lower band
# and the fill port beside the upper one
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ne "clk"} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]
set ports [linsert $ports [expr {[llength $ports] / 2}] clk]
set track_pitch 0.42
set span_bottom [expr {$die_height / 3}]
set span_tracks [expr {int($die_height / 3 / $track_pitch)}]
set step [expr {$span_tracks / [llength $ports]}]
if {$step < 2} {
  error "[llength $ports] pins do not fit the middle third of the east edge on $pin_layer"
}
set first_track [expr {int(ceil($span_bottom / $track_pitch)) + ($span_tracks - $step * ([llength $ports] - 1)) / 2}]
set pin_x [expr {$die_width - $pin_length / 2}]
set pin_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer] getWidth]]
for {set index 0} {$index < [llength $ports]} {incr index} {
  set y [expr {($first_track + $index * $step) * $track_pitch}]
  place_pin -pin_name [lindex $ports $index] -layer $pin_layer \
    -location [list $pin_x $y] -pin_size [list $pin_length $pin_width]
}
puts [format "pins: %d on %s, %.2f um apart, from y = %.2f to %.2f um" [llength $ports] $pin_layer \
  [expr {$step * $track_pitch}] [expr {$first_track * $track_pitch}] \
  [expr {($first_track + $step * ([llength $ports] - 1)) * $track_pitch}]]

# area with scan flops
lassign [report_utilization] cell_area free_area
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists kit_scan_twin([$master getName])]} {
    set twin [[ord::get_db] findMaster $kit_scan_twin([$master getName])]
    set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [expr {[$twin getWidth] - [$master getWidth]}]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set scan_area [expr {$cell_area + $scan_growth}]
puts [format "area: with scan flops %.0f um2, utilization %.1f%%" \
  $scan_area [expr {100 * $scan_area / $free_area}]]
puts [format "area: expected at the end %.0f um2, utilization %.1f%%" \
  [expr {$scan_area * $later_growth}] [expr {100 * $scan_area * $later_growth / $free_area}]]

write_db $lane_build/1_floorplan.odb
