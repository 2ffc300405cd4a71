source flow/common/kit.tcl
source flow/common/route.tcl
source flow/common/checks.tcl
source scripts/check_inputs.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set target $::env(HANDOFF_OUT)
set source_sdc [constraints_file $level $mode]
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# the released layout at the slow corner, clocks propagated
read_kit_libraries slow $macros
if {$level eq "sequim_gc"} {
  read_liberty [lane_liberty slow]
}
set level_build [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "build/$level"}]
read_db $level_build/final.odb
read_constraints $source_sdc
read_wires $level_build/final slow
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $source_sdc
set_propagated_clock [all_clocks]

# The budgets count from the register nearest the mean clock arrival, which
# the sign-off command's helper finds on the layout. The hand-off copy names
# that register instead, so that it reads without the helper.
set input [open $source_sdc]
set text [read $input]
close $input
set lines {}
set resolved 0
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl} $line]} {
    lappend lines "# budget references: the register nearest the mean clock arrival at the slow corner"
    continue
  }
  if {[regexp {^(\s*set\s+(\S+)\s+)\[at_mean_arrival\s+(\S+)\]\s*$} $line -> head name clock]} {
    set reference [at_mean_arrival $clock]
    set pin [get_full_name [lindex $reference end]]
    lappend lines "${head}\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    incr resolved
    continue
  }
  lappend lines $line
}
if {$resolved == 0} {
  error "$source_sdc has no budget reference to resolve"
}
if {[regexp {at_mean_arrival|/opt/signoff} [join $lines \n]]} {
  error "$source_sdc still calls the helper after $resolved references were resolved"
}
set output [open $target w]
puts $output [join $lines \n]
close $output

# the copy must read on its own and give the same slack
set slack_source [sta::worst_slack_cmd max]
read_constraints $target
set_propagated_clock [all_clocks]
set slack_copy [sta::worst_slack_cmd max]
if {abs($slack_source - $slack_copy) > 1e-12} {
  error [format "the hand-off copy gives a worst setup slack of %.3f ns against %.3f ns" \
    [expr {$slack_copy * 1e9}] [expr {$slack_source * 1e9}]]
}
puts [format "%s: %d budget references resolved, worst setup slack %.3f ns at slow with either file" \
  $target $resolved [expr {$slack_copy * 1e9}]]
