source flow/top/open.tcl
source flow/top/clocks.tcl
open_top_built 8_clock_tree

set block [ord::get_db_block]
set report_file $top_build/reports/clock_repair.rpt

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}


# the balance cells and the trunk stay as built
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|tap|cfg)} [$inst getName]]} {
    lappend clock_cells [$inst getName]
  }
}
set_dont_touch [get_cells $clock_cells]

# Sign-off wants a buffer at every port that switches, and repair would
# take one out where it does not pay, so the buffers on port nets stay.
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_cells]
puts "port buffers kept: [llength $port_cells]"

proc probe_time {pin clock} {
  lassign [clock_edge_arrival $pin slow $clock] early late
  expr {($early + $late) / 2.0}
}

set summary [list [report_slack "after the tree"]]

repair_design
repair_timing -setup -skip_pin_swap
lappend summary [report_slack "after setup repair"]

# Registers that still miss setup on a path from an input port take their
# clock a little later, up to skew_limit, ahead of hold repair. Their own
# paths out are checked first.
set late_pins {}
foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0.0 \
    -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $end startpoint]
  set target [get_property $end endpoint]
  if {![get_property $start is_port] || [get_property $target is_port]} {
    continue
  }
  set register [get_property $target instance]
  set clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
  set out [find_timing_paths -from $register -path_delay max -scenes slow -sort_by_slack]
  set out_slack [expr {[llength $out] ? [get_property [lindex $out 0] slack] : 1e3}]
  if {$out_slack > $skew_limit + 0.1} {
    dict set late_pins [get_full_name $clock_pin] [get_property $end slack]
  }
}
set shifted 0
foreach pin [dict keys $late_pins] {
  set needed [expr {-[dict get $late_pins $pin] + 0.02}]
  set start [probe_time $pin clk]
  set now $start
  while {$now - $start < min($needed, $skew_limit) - 0.05} {
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_1 \
      -buffer_name clk_skew_ -net_name clk_skew_net_
    estimate_parasitics -placement
    set now [probe_time $pin clk]
    incr shifted
  }
}
puts "useful skew: [dict size $late_pins] registers, $shifted cells"
repair_timing -setup -skip_pin_swap
lappend summary [report_slack "after useful skew"]

set before [cell_area]
set names_before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $before}]
set hold_cells [expr {[llength [$block getInsts]] - [llength $names_before]}]
lappend summary [report_slack "after hold repair"]
lappend summary [format "hold repair: %d cells, %.0f um2, %.1f%% of cell area" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / [cell_area]}]]

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
lappend summary [report_slack "placed"]

set report [open $report_file w]
puts $report [join $summary \n]
close $report
report_clock_plan $top_build/reports/clock_plan_repaired.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $top_build/9_clock_repair.odb
