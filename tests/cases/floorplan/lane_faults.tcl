set source_odb $::env(CASE_ODB)
set source_def $::env(CASE_DEF)
set out_dir $::env(CASE_OUT)

read_db $source_odb
set block [ord::get_db_block]

# upper bitmap SRAM flipped
foreach inst [$block getInsts] {
  if {[string match *u_bitmap_hi* [$inst getName]] && [$inst isBlock]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus $status
  }
}

# desc_valid moved to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm desc_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {[$die xMax] / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 1000}] [expr {$x + 500}] [$die yMax]

write_db $out_dir/lane_faults.odb

# desc_valid wired on TopMetal1
set in [open $source_def]
set text [read $in]
close $in
if {![regsub {(\n\s*- desc_valid \( [^;]*?)(\s*\+ USE SIGNAL)} $text "\\1\n  + ROUTED TopMetal1 ( 700000 500000 ) ( * 600000 )\\2" text]} {
  error "no net desc_valid in $source_def"
}
set out [open $out_dir/lane_faults.def w]
puts -nonewline $out $text
close $out
