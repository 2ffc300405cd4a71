source flow/top/open.tcl
source flow/top/clocks.tcl
open_top_corners 15_eco
set block [ord::get_db_block]

# The database and the DEF go out before extraction, which drops the
# router's patches.
write_db $top_build/final.odb
write_def $top_build/final.def
write_verilog -remove_cells $fill_cells $top_build/final.v

set_propagated_clock [all_clocks]
extract_wires $top_build/final
set ::clock_tree_built 1
read_constraints $top_sdc
set_propagated_clock [all_clocks]

report_clock_plan $top_build/reports/final_clocks.rpt

# layout checks
set antennas [check_antennas -report_file $top_build/reports/final_antenna.rpt]
drt::check_drc -output_file $top_build/reports/final_route_drc.rpt
set markers [route_violations $top_build/reports/final_route_drc.rpt]
lassign [report_utilization] cell_area free_area
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr hold_cells
  }
}

set report [open $top_build/reports/final.rpt w]
puts $report [report_slack "func, extracted routes"]
puts $report "router violations $markers, antenna violations $antennas"
puts $report [format "cell area %.0f um2 over %.0f um2 free, %.1f%%" $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]
puts $report [format "hold cells %d, %.0f um2, %.1f%% of cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $report
