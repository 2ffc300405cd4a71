source flow/common/kit.tcl
source flow/top/config.tcl

read_kit_lefs $top_macros
read_lef $lane_views/gc_lane.lef
set picture [top_setting TOP_PICTURE placed]
read_def $top_build/$picture.def

# Cells are drawn only from about 3.45 um a pixel down. The supply grid,
# Metal1 and the lanes' obstructions would hide them and the lanes' corner
# marks, which show their orientation.
save_image -resolution 3.44 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} -display_option {Misc/Instances/Blockages false} \
  $top_build/$picture.png
