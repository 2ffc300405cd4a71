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
set spares [open $hold_build/eco_spares.csv]
gets $spares
while {[gets $spares line] >= 0} {
  lappend used "select -type Inst -name [lindex [split $line ,] 0] -highlight 0"
}
close $spares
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
}] false
