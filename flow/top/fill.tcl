source flow/top/open.tcl
open_top_corners 12_detail_route

# plain fill only: the kit's decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement

write_db $top_build/13_fill.odb
