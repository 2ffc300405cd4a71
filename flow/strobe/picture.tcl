source flow/common/kit.tcl

set eco_build $::env(HOLD_BUILD)
read_kit_lefs $::env(HOLD_MACROS)
foreach lef $::env(HOLD_BLOCK_LEFS) {
  read_lef $lef
}
read_def $eco_build/final.def

# used spares in one highlight colour, the new nets in a second and the
# start nets routed again or tapped in a third
set used {}
set boxes {}
set block [ord::get_db_block]
set spares [open $eco_build/eco_spares.csv]
gets $spares
while {[gets $spares line] >= 0} {
  set name [lindex [split $line ,] 0]
  lappend used "select -type Inst -name $name -highlight 0"
  set box [[$block findInst $name] getBBox]
  lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
close $spares
set changed {}
foreach list {eco_routed_nets.txt eco_tapped_nets.txt} {
  set names [open $eco_build/$list]
  foreach name [split [string trim [read $names]]] {
    if {![string match eco_strobe_* $name] && ![string match spare_* $name]} {
      lappend changed "select -type Net -name {$name} -highlight 2"
    }
  }
  close $names
}

# a second picture around the used spares
set margin [ord::microns_to_dbu 60.0]
set xs [lsort -integer [concat [lmap {x0 y0 x1 y1} $boxes {set x0}] [lmap {x0 y0 x1 y1} $boxes {set x1}]]]
set ys [lsort -integer [concat [lmap {x0 y0 x1 y1} $boxes {set y0}] [lmap {x0 y0 x1 y1} $boxes {set y1}]]]
set area [lmap value [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
  [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]] {ord::dbu_to_microns $value}]
gui::show [subst {
  [join $used \n]
  select -type Net -name eco_strobe_* -highlight 1
  [join $changed \n]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -resolution 3.44 $eco_build/strobe.png
  save_image -area {$area} -resolution 0.4 $eco_build/strobe_detail.png
}] false
