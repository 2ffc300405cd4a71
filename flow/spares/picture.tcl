source flow/common/kit.tcl

set spare_build $::env(SPARE_BUILD)
read_kit_lefs $::env(SPARE_MACROS)
foreach lef $::env(SPARE_BLOCK_LEFS) {
  read_lef $lef
}
read_def $spare_build/final.def

# the spares in the highlight colour, over the placed cells with the wires
# and the supply grid hidden
gui::show [subst {
  select -type Inst -name spare_* -highlight 0
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -resolution $::env(SPARE_PICTURE_RESOLUTION) $spare_build/spares.png
}] false
