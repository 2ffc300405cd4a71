source scripts/flat_design.tcl
source scripts/check_inputs.tcl

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set data $::env(CHECK_DATA)
set report_path $::env(CHECK_REPORT)
set lane_sdc [constraints_file gc_lane func]
set top_sdc [constraints_file sequim_gc func]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
if {$side ni {setup hold}} {
  error "CHECK_SIDE is '$side', not setup or hold"
}

# budgets and clock of the lane's own constraints
set source [open $lane_sdc]
set text [read $source]
close $source
proc sdc_value {pattern what} {
  if {![regexp -line $pattern $::text -> value] || ![string is double -strict $value]} {
    error "no $what in $::lane_sdc"
  }
  return $value
}
set input_min [sdc_value {set_input_delay \{\*\}\$reference -min (\S+) \$inputs} "minimum input delay"]
set output_min [sdc_value {set_output_delay \{\*\}\$reference -min (\S+) \$outputs} "minimum output delay"]
set uncertainty [sdc_value "set_clock_uncertainty -$side (\\S+)" "$side uncertainty"]
set clock_ports [lmap {line port} [regexp -all -inline -line {^\s*create_clock\s.*\[get_ports (\S+)\]} $text] {set port}]
set constant_ports [lmap {line port} [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+\[get_ports (\S+)\]} $text] {set port}]
set groups {}
foreach {line input_max output_max pattern} \
  [regexp -all -inline -line {^\s*set_port_budget\s+\$outside\s+(\S+)\s+(\S+)\s+(.+?)\s*$} $text] {
  lappend groups [list [string trim $pattern "{}"] $input_max $output_max]
}
if {[llength $groups] == 0} {
  error "no set_port_budget line in $lane_sdc"
}

load_flat_design $corner
set_clock_mode $data
read_sdc $top_sdc
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
if {$data eq "final"} {
  set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# the lane's budgets count from the mean clock arrival at its registers,
# SRAMs left out, each arrival midway between early and late
set arrivals [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
  if {![regexp {^(u_lane[0-3])/} [get_full_name $pin] -> lane]
      || [get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  dict lappend arrivals $lane [expr {($early + $late) / 2.0}]
}
set mean [dict create]
foreach lane $lanes {
  if {![dict exists $arrivals $lane]} {
    error "clk reaches no register of $lane"
  }
  set times [dict get $arrivals $lane]
  dict set mean $lane [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
# Ideal clocks reach every register at the edge, although the clock pins of
# placed data report the unbuffered net's delay.
if {$data ne "final"} {
  set mean [dict map {lane time} $mean {expr {0.0}}]
}

# Slack is taken from the worst path through the pins. The delay outside the
# lane is given in the terms of the lane's own input and output delays and is
# measured at the lane's cells on the pin's net: an input's from its arrival
# at the loads, an output's from the time required at the driver.
proc measure {pins direction lane} {
  global side period uncertainty mean
  set slack ""
  foreach path [find_timing_paths -through $pins -path_delay [expr {$side eq "setup" ? "max" : "min"}] -group_path_count 1] {
    set path_slack [get_property $path slack]
    set slack [expr {$slack eq "" ? $path_slack : min($slack, $path_slack)}]
  }

  set reference [dict get $mean $lane]
  set outside ""
  foreach pin $pins {
    set net [get_nets -quiet "$lane/[get_property $pin lib_pin_name]"]
    if {[llength $net] != 1} {
      error "no net behind [get_full_name $pin]"
    }
    foreach cell_pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      foreach edge {rise fall} {
        if {$side eq "setup"} {
          set arrival [get_property $cell_pin arrival_max_$edge]
          set pin_slack [get_property $cell_pin slack_max_$edge]
        } else {
          set arrival [get_property $cell_pin arrival_min_$edge]
          set pin_slack [get_property $cell_pin slack_min_$edge]
        }
        if {![finite $arrival] || ($direction eq "output" && ![finite $pin_slack])} {
          continue
        }
        if {$direction eq "input"} {
          set delay [expr {$arrival - $reference}]
        } elseif {$side eq "setup"} {
          set delay [expr {$reference + $period - $uncertainty - ($arrival + $pin_slack)}]
        } else {
          set delay [expr {$reference + $uncertainty - ($arrival - $pin_slack)}]
        }
        if {$outside eq ""} {
          set outside $delay
        } elseif {$side eq "setup"} {
          set outside [expr {max($outside, $delay)}]
        } else {
          set outside [expr {min($outside, $delay)}]
        }
      }
    }
  }
  return [list $slack $outside]
}

set faults {}
set covered {}
set slack_lines {}
set budget_lines {}
foreach group $groups {
  lassign $group pattern input_max output_max
  foreach direction {input output} {
    set count 0
    set slacks {}
    set delays {}
    foreach lane $lanes {
      set pins {}
      foreach word $pattern {
        set pins [concat $pins [get_pins -quiet -filter "direction == $direction" $lane/$word]]
      }
      set count [llength $pins]
      if {$count == 0} {
        break
      }
      foreach pin $pins {
        dict set covered [get_property $pin lib_pin_name] 1
      }
      lassign [measure $pins $direction $lane] slack delay
      if {$slack eq "" || $delay eq ""} {
        lappend faults "$side: no timed path through the $direction pins $pattern of $lane"
        lappend slacks "-"
        lappend delays "-"
        continue
      }
      lappend slacks [format %.3f $slack]
      lappend delays [format %.3f $delay]
      if {$slack < 0} {
        lappend faults [format "%s: slack %.3f ns at the %s pins %s of %s" $side $slack $direction $pattern $lane]
      }
    }
    if {$count == 0} {
      continue
    }
    if {$side eq "setup"} {
      set budget [expr {$direction eq "input" ? $input_max : $output_max}]
    } else {
      set budget [expr {$direction eq "input" ? $input_min : $output_min}]
    }
    set over {}
    foreach lane $lanes delay $delays {
      if {$delay ne "-" && (($side eq "setup" && $delay > $budget) || ($side eq "hold" && $delay < $budget))} {
        lappend over $lane
      }
    }
    set label [format "%-20s %-6s %5d" $pattern $direction $count]
    lappend slack_lines [format "  %s %s" $label [join [lmap value $slacks {format %8s $value}] " "]]
    lappend budget_lines [format "  %s %7.2f %s  %s" $label $budget [join [lmap value $delays {format %8s $value}] " "] \
      [expr {[llength $over] ? "over" : "held"}]]
    if {[llength $over]} {
      lappend faults "$pattern $direction: the delay outside [join $over {, }] [expr {$side eq "setup" ? "exceeds the maximum" : "falls short of the minimum"}] of $budget ns"
    }
  }
}

# every lane pin is a clock, a constant or in a budget group
set others {}
foreach pin [get_pins [lindex $lanes 0]/*] {
  set name [get_property $pin lib_pin_name]
  if {[dict exists $covered $name]} {
    continue
  }
  if {$name in $clock_ports} {
    lappend others "$name (clock)"
  } elseif {$name in $constant_ports} {
    lappend others "$name (constant in func)"
  } else {
    lappend faults "$name of gc_lane has no budget in $lane_sdc"
  }
}

set corner_name [dict get $corner_names $corner]
set lines [list "$side at $corner_name, mode func, $data data" \
  "  constraints $top_sdc ([clock_periods]), budgets of $lane_sdc" \
  [format "  %-34s %s" "mean clock arrival at the registers" [join [lmap lane $lanes {format %8.3f [dict get $mean $lane]}] " "]] \
  "" "  worst flat $side slack (ns)" \
  [format "  %-20s %-6s %5s %s" group dir pins [join [lmap lane $lanes {format %8s $lane}] " "]]]
lappend lines {*}$slack_lines
lappend lines "" "  flat [expr {$side eq "setup" ? "maximum" : "minimum"}] delay outside the lane against its budget (ns)" \
  [format "  %-20s %-6s %5s %7s %s  %s" group dir pins budget [join [lmap lane $lanes {format %8s $lane}] " "] verdict]
lappend lines {*}$budget_lines
lappend lines "" "  other lane pins: [join $others {, }]"

set out [open $report_path w]
puts $out [join $lines \n]
foreach text $faults {
  puts $out "FAIL  $text"
}
close $out
puts [join $lines \n]
if {[llength $faults] > 0} {
  error "lane budget check failed at $corner: [join $faults {; }]"
}
puts "lane pins met $side at $corner"
