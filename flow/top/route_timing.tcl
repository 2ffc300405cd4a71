source flow/top/open.tcl
source flow/top/clocks.tcl
set mode [top_setting TOP_MODE func]
set top_sdc constraints/sequim_gc.$mode.sdc

read_top_corners
read_db $top_build/final.odb
read_constraints $top_sdc
set_kit_parasitics
read_wires $top_build/final
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $top_sdc
set_propagated_clock [all_clocks]

set file $top_build/reports/final_timing_$mode.rpt
set report [open $file w]
puts $report [report_slack "$mode, extracted routes"]
close $report
foreach scene {slow typ fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $file
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $file
}
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $file
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
