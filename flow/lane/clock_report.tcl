set ::clock_tree_built 1
source flow/lane/open.tcl
set corner $::env(LANE_CORNER)

# The top drives each lane's clock pin from a strong buffer with an edge of
# 0.04 to 0.06 ns at the slow corner. The constraints' driving cell on the
# clock port would add its own delay and a slower edge to every insertion
# here, which the top balances against, so it gives way to that edge.
set source [open $lane_sdc]
set kept {}
set continued 0
foreach line [split [read $source] \n] {
  if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
    set continued [string match {*\\} $line]
    continue
  }
  lappend kept $line
}
close $source
set lane_sdc $lane_build/clock_report_$corner.sdc
set target [open $lane_sdc w]
puts $target [join $kept \n]
close $target

open_lane final $corner
set_input_transition $clock_port_edge [get_ports $clock_port]
read_spef $lane_build/final_$corner.spef
set_propagated_clock [all_clocks]

set report $lane_build/reports/final_$corner.rpt
set out [open $report w]
lassign [register_insertion] low mean high count
puts $out [format "%s corner, extracted wires: %d registers, insertion %.3f / %.3f / %.3f ns (min / mean / max), spread %.3f ns" \
  $corner $count $low $mean $high [expr {$high - $low}]]
foreach iterm [macro_clock_pins_of_block] {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [clock_arrival $pin]
  puts $out [format "%-28s %.3f ns, %.3f ns ahead of the register mean" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
}
close $out
tee -file $report -append {report_worst_slack -max -digits 3}
tee -file $report -append {report_worst_slack -min -digits 3}
tee -file $report -append {report_tns -max -digits 3}
tee -file $report -append {report_tns -min -digits 3}
report_clock_skew -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
