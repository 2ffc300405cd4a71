source scripts/flat_design.tcl
source scripts/check_inputs.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set data $::env(CHECK_DATA)
set report_path $::env(CHECK_REPORT)
set sdc [constraints_file sequim_gc $mode]

load_flat_design $corner
set_clock_mode $data
read_sdc $sdc
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
if {$data eq "final"} {
  set_propagated_clock [all_clocks]
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
tee -quiet -variable annotation {report_parasitic_annotation}

set out [open $report_path w]
puts $out "flat timing, mode $mode, corner [dict get $corner_names $corner], $data data"
puts $out "constraints $sdc: [clock_periods]"
puts $out [format "worst setup slack %.3f ns" $setup]
puts $out [format "worst hold slack %.3f ns" $hold]
puts $out [string trim $annotation]
close $out
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report_path
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report_path
report_checks -path_delay max -digits 3 -fields {slew capacitance fanout} >> $report_path
report_checks -path_delay min -digits 3 -fields {slew capacitance fanout} >> $report_path
puts "constraints $sdc: [clock_periods]"
puts [format "%-6s %-5s setup %8.3f  hold %8.3f" $mode $corner $setup $hold]
