set source_odb $::env(CASE_ODB)
set out_dir $::env(CASE_OUT)

read_db $source_odb
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {[ord::dbu_to_microns [$delay getWidth]] * [ord::dbu_to_microns [$delay getHeight]]}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
# unplaced delay cells under hold repair names, 12% of the cell area
set count [expr {int(ceil(0.12 * $cell_area / (0.88 * $delay_area)))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $delay hold$index
}
puts "added $count delay cells"
write_db $out_dir/lane_hold_cells.odb
