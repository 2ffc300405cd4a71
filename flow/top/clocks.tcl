# arrival of the rising clock edge at a pin, early and late
proc clock_edge_arrival {pin scene {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Latency behind a lane's clock pin at one corner, from the lane's own
# clock report on its extracted wires: the registers' earliest, mean and
# latest, and the earliest and latest SRAM clock pin.
proc lane_insertion {corner} {
  set path $::lane_views/reports/final_$corner.rpt
  set report [open $path]
  set text [read $report]
  close $report
  if {![regexp {insertion ([-0-9.]+) / ([-0-9.]+) / ([-0-9.]+) ns} $text -> low mean high]} {
    error "$path gives no register insertion"
  }
  set memories {}
  foreach {line arrival} [regexp -all -inline -line {^\S+/\S*CLK\s+([-0-9.]+) ns, } $text] {
    lappend memories $arrival
  }
  if {[llength $memories] != 6} {
    error "$path gives [llength $memories] SRAM clock pins, not 6"
  }
  dict create low $low mean $mean high $high \
    first [tcl::mathfunc::min {*}$memories] last [tcl::mathfunc::max {*}$memories]
}

# register clock pins of the top, without macros and clock gates
proc top_register_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[$inst isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# Heads of the clock branches: the trunk's taps, and the buffer on each
# register tap that carries its clock gates.
proc is_clock_head {name} {
  regexp {^clk_(tap_(north|middle|south|lane[0-3]|stage_(src|lba|dst))|cfg_tap)(_gates)?$} $name
}

# the branch head that a clock pin hangs from
proc clock_head {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_head [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Arrivals at one corner: the mean, first and last register of each clock
# and of each trunk tap, each lane's registers by its pin and its view, and
# each staging SRAM pin. Times are midway between early and late.
proc measure_clocks {scene} {
  set result [dict create]
  foreach clock {clk clk_cfg} {
    set times {}
    foreach pin [top_register_clock_pins $clock] {
      lassign [clock_edge_arrival $pin $scene $clock] early late
      if {$early eq ""} {
        continue
      }
      set time [expr {($early + $late) / 2.0}]
      lappend times $time
      dict lappend result tap,[dict get $::pin_tap $pin] $time
    }
    dict set result $clock [list [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set lane [lane_insertion $scene]
  set lane_first [expr {min([dict get $lane low], [dict get $lane first])}]
  foreach index {0 1 2 3} {
    lassign [clock_edge_arrival u_lane$index/clk $scene] early late
    dict set result lane$index [list [expr {($early + $late) / 2.0 + [dict get $lane mean]}] \
      [expr {$early + $lane_first}] [expr {$late + [dict get $lane high]}]]
  }
  foreach sram {u_stage_src u_stage_lba u_stage_dst} {
    set times {}
    foreach pin {A_CLK B_CLK} {
      lassign [clock_edge_arrival $sram.u_macro/$pin $scene] early late
      lappend times [expr {($early + $late) / 2.0}]
    }
    dict set result $sram [list [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $result
}

proc map_register_taps {} {
  set ::pin_tap [dict create]
  foreach clock {clk clk_cfg} {
    foreach pin [top_register_clock_pins $clock] {
      dict set ::pin_tap $pin [clock_head $pin]
    }
  }
}

# one table of the clock plan at every corner
proc report_clock_plan {file} {
  map_register_taps
  set report [open $file w]
  foreach scene {slow typ fast} {
    set found [measure_clocks $scene]
    set reference [lindex [dict get $found clk] 0]
    puts $report "corner $scene, clk register mean [format %.3f $reference] ns"
    puts $report [format "  %-14s %8s %8s %8s %9s" branch mean first last "vs mean"]
    foreach name {clk clk_cfg lane0 lane1 lane2 lane3 u_stage_src u_stage_lba u_stage_dst} {
      lassign [dict get $found $name] average first last
      puts $report [format "  %-14s %8.3f %8.3f %8.3f %+9.3f" $name $average $first $last [expr {$average - $reference}]]
    }
    foreach key [lsort [dict keys $found tap,*]] {
      set times [dict get $found $key]
      puts $report [format "  %-14s %8.3f %8.3f %8.3f %+9.3f" [string range $key 4 end] [mean $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[mean $times] - $reference}]]
    }
    # flat skew and insertion of clk: both levels and the SRAM pins
    set firsts {}
    set lasts {}
    foreach name {clk lane0 lane1 lane2 lane3 u_stage_src u_stage_lba u_stage_dst} {
      lappend firsts [lindex [dict get $found $name] 1]
      lappend lasts [lindex [dict get $found $name] 2]
    }
    set skew [expr {[tcl::mathfunc::max {*}$lasts] - [tcl::mathfunc::min {*}$firsts]}]
    puts $report [format "  clk flat skew %.3f ns, insertion %.3f ns" $skew [tcl::mathfunc::max {*}$lasts]]
    lassign [dict get $found clk_cfg] average first last
    puts $report [format "  clk_cfg skew %.3f ns, insertion %.3f ns" [expr {$last - $first}] $last]
  }
  close $report
}

# worst slack and the sum of failing endpoints at one corner
proc scene_slack {scene delay} {
  set worst ""
  set total 0.0
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0.0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set total [expr {$total + $slack}]
  }
  set end [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack]
  if {[llength $end] > 0} {
    set worst [get_property [lindex $end 0] slack]
  }
  list $worst $total
}

proc report_slack {title} {
  set lines [list $title]
  foreach scene {slow typ fast} {
    lassign [scene_slack $scene max] setup tns
    lassign [scene_slack $scene min] hold hold_tns
    lappend lines [format "  %-5s setup %7.3f ns, tns %9.3f ns, hold %7.3f ns, hold tns %8.3f ns" \
      $scene $setup $tns $hold $hold_tns]
  }
  puts [join $lines \n]
  return [join $lines \n]
}

# markers in a report of the router's checker
proc route_violations {file} {
  set source [open $file]
  set count [regexp -all -line {^violation type:} [read $source]]
  close $source
  return $count
}
