set ::clock_tree_built 1
source flow/lane/open.tcl
open_lane 14_eco

check_placement
check_macros
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas
lassign [report_utilization] cell_area

# hold buffers of every repair
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr hold_count
  }
}
puts [format "hold buffers: %d, %.0f um2, %.1f%% of the cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
if {$hold_area > $hold_area_limit * $cell_area} {
  error "hold buffers take over [expr {100 * $hold_area_limit}]% of the cell area"
}

write_db $lane_build/final.odb
write_def $lane_build/final.def
write_verilog -remove_cells $fill_cells $lane_build/final.v
extract_wires $lane_build/final slow
