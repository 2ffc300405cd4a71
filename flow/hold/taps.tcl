source flow/top/open.tcl
source flow/top/clocks.tcl
set top_sdc constraints/sequim_gc.func.sdc

read_top_corners
read_db $top_build/final.odb
read_constraints $top_sdc
set_kit_parasitics
read_wires $top_build/final
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $top_sdc
set_propagated_clock [all_clocks]

set taps [open $::env(HOLD_TAPS)]
set report [open $::env(HOLD_REPORT) w]
puts $report "pin, worst setup slack through it over the corners (ns)"
foreach name [split [string trim [read $taps]]] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $report [format "%-28s %s" $name "not in this layout"]
    continue
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e10} {
    puts $report [format "%-28s %s" $name "on no timed path"]
  } else {
    puts $report [format "%-28s %7.3f" $name $slack]
  }
}
close $taps
close $report
