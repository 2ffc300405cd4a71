source flow/top/open.tcl
open_top 7_detail_place

# slow corner, ideal clocks, the lanes by their timing view
estimate_parasitics -placement
set report $top_build/placed_timing.rpt
tee -file $report {report_worst_slack -max -digits 3}
tee -file $report -append {report_tns -max -digits 3}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# utilization: standard cells over the die less the lanes and staging SRAMs
set block [ord::get_db_block]
set die [$block getDieArea]
set free [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set cells 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set free [expr {$free - $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set summary [open $top_build/reports/placed_area.rpt w]
puts $summary [format "cells %d, cell area %.0f um2, free area %.0f um2, utilization %.1f%%" \
  $count $cells $free [expr {100 * $cells / $free}]]
close $summary
