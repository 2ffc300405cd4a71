source flow/lane/open.tcl
open_lane 7_detail_place
check_scan_chains $scan_inputs $scan_outputs

# clocks stay ideal until the tree is built
estimate_parasitics -placement
set report $lane_build/placed_timing.rpt
set out [open $report w]
puts $out "placed lane, slow corner, [file tail $lane_sdc], ideal clocks, placement parasitics"
close $out
tee -file $report -append {report_worst_slack -max -digits 3}
tee -file $report -append {report_tns -max -digits 3}
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
