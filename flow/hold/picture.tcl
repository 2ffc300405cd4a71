source flow/common/kit.tcl

set hold_build $::env(HOLD_BUILD)
read_kit_lefs $::env(HOLD_MACROS)
foreach lef $::env(HOLD_BLOCK_LEFS) {
  read_lef $lef
}
read_def $hold_build/final.def

# used spares in one highlight colour, the new nets in a second and the
# start nets routed again or tapped in a third, over the placed cells
set used {}
set north {}
set block [ord::get_db_block]
set north_edge [expr {[[$block getDieArea] yMax] * 4 / 5}]
set spares [open $hold_build/eco_spares.csv]
gets $spares
while {[gets $spares line] >= 0} {
  set name [lindex [split $line ,] 0]
  lappend used "select -type Inst -name $name -highlight 0"
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] > $north_edge} {
    lappend north [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
close $spares

# a second picture of the register file's corner, around the spares used there
set margin [ord::microns_to_dbu 40.0]
set xs [lsort -integer [concat [lmap {x0 y0 x1 y1} $north {set x0}] [lmap {x0 y0 x1 y1} $north {set x1}]]]
set ys [lsort -integer [concat [lmap {x0 y0 x1 y1} $north {set y0}] [lmap {x0 y0 x1 y1} $north {set y1}]]]
set area [lmap value [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
  [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]] {ord::dbu_to_microns $value}]
set changed {}
foreach list {eco_routed_nets.txt eco_tapped_nets.txt} {
  set names [open $hold_build/$list]
  foreach name [split [string trim [read $names]]] {
    if {![string match eco_hold_* $name] && ![string match spare_* $name]} {
      lappend changed "select -type Net -name {$name} -highlight 2"
    }
  }
  close $names
}
gui::show [subst {
  [join $used \n]
  select -type Net -name eco_hold_* -highlight 1
  [join $changed \n]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -resolution $::env(HOLD_PICTURE_RESOLUTION) $hold_build/hold.png
  save_image -area {$area} -resolution 0.25 $hold_build/hold_north.png
}] false
