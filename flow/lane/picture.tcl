source flow/common/kit.tcl
source flow/lane/config.tcl

set picture [lane_setting LANE_PICTURE placed]
set source [expr {$picture eq "routed" ? "final" : "placed"}]
read_kit_lefs $lane_macros
read_def $lane_build/$source.def

# signal nets stay visible, since the port markers belong to them
gui::show [subst {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -width 400 $lane_build/$picture.png
}] false
