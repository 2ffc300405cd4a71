set ::clock_tree_built 1
source flow/lane/open.tcl
open_lane final

set lef_path $lane_build/gc_lane.lef
write_abstract_lef -bloat_occupied_layers $lef_path

# the top places the east lanes mirrored about Y, which the abstract must allow
set lef_file [open $lef_path]
set lef_text [read $lef_file]
close $lef_file
if {![regsub {(\n\s*CLASS BLOCK ;)} $lef_text "\\1\n  SYMMETRY X Y ;" lef_text]} {
  error "no CLASS BLOCK line in $lef_path"
}
set lef_file [open $lef_path w]
puts -nonewline $lef_file $lef_text
close $lef_file
