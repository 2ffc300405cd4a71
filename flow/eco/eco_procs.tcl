# names in the database escape the brackets of the netlist's names
proc eco_db_name {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc eco_cell_name {name} {
  return "eco_[string trim $name _]"
}

set eco_new_nets [dict create]
set eco_touched_nets [dict create]

proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched_nets [$net getName] $net
  }
}

# the net behind an input port's buffer, where the logic reads it
proc eco_port_net {name} {
  set net [port_net $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::eco_new_nets $name]} {
        dict set ::eco_new_nets $name [odb::dbNet_create $block "eco_net[string trimright $name _]"]
      }
      return [dict get $::eco_new_nets $name]
    }
    old {
      set net [$block findNet [eco_db_name $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "reused net $name is not in the start database"
      }
    }
    port {
      set net [eco_port_net $name]
    }
    reg {
      set inst [$block findInst [eco_db_name $name]]
      if {$inst eq "NULL"} {
        error "register $name is not in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "register $name has no net on $pin"
      }
    }
    default {
      error "unknown reference $reference"
    }
  }
  eco_touch $net
  return $net
}

proc eco_is_sequential {inst} {
  set master [[$inst getMaster] getName]
  expr {[$inst isBlock] || [regexp {dfrbp|dllrq|lgcp|sdf} $master]}
}

# Nets that feed nothing lose their drivers, and so on back through the
# cone. Antenna diodes on such a net go with it. Returns the swept cells.
proc eco_sweep {nets} {
  set swept {}
  set destroyed [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $destroyed $net] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    set diodes {}
    set drivers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_antennanp* [[$inst getMaster] getName]]} {
        lappend diodes $inst
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers $inst
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 0} {
      continue
    }
    foreach inst $drivers {
      if {[eco_is_sequential $inst]} {
        set drivers {}
        break
      }
    }
    foreach inst [concat $diodes $drivers] {
      foreach iterm [$inst getITerms] {
        set source [$iterm getNet]
        if {$source ne "NULL" && [$iterm isInputSignal] && $source ne $net && ![$source isSpecial]} {
          lappend nets $source
          eco_touch $source
        }
      }
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {[llength $drivers] > 0 || [llength $diodes] > 0} {
      dict unset ::eco_touched_nets [$net getName]
      dict set destroyed $net 1
      odb::dbNet_destroy $net
    }
  }
  return $swept
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_is_placed {inst} {
  expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}
}

# Each new cell goes to the mean of the placed cells that share a net with
# it. Wide nets (resets, scan enable, clocks) say nothing about the place.
proc eco_seed_placement {insts {rounds 8}} {
  set placed [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $placed [$neighbour getName]] || ([eco_is_placed $neighbour] && ![$neighbour isBlock])} {
            lassign [eco_center $neighbour] x y
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$net getBTerms] {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  foreach inst $insts {
    if {![dict exists $placed [$inst getName]]} {
      error "[$inst getName] shares no net with a placed cell"
    }
  }
}

# clock port above a net, through the tree's buffers and inverters; a
# clock gate on the way makes the net a gated one
proc eco_clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "gated"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set eco_leaf_source [dict create]

# The new flop joins the nearest leaf of its clock that has room under the
# kit's fanout limit of 8.
proc eco_hang_on_leaf {inst clock} {
  set block [ord::get_db_block]
  lassign [eco_center $inst] x y
  set best ""
  set best_distance ""
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco_leaf_source $name]} {
      dict set ::eco_leaf_source $name [eco_clock_source $net]
    }
    if {[dict get $::eco_leaf_source $name] ne $clock} {
      continue
    }
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks >= 8} {
      continue
    }
    lassign [eco_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $clock has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  eco_touch $best
  lappend ::eco_leaves "[$inst getName] [$best getName] [format %.1f [ord::dbu_to_microns $best_distance]] um"
}

# The next element of a scan chain after a net: a scan input, the lockup
# latch or the scan output, through the buffers, inverters and delay cells
# that repair put on the way. Returns the element and the load pin on this net that
# leads to it.
proc eco_chain_step {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      return [list $inst $iterm]
    }
    if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      lappend buffers $iterm
    }
  }
  foreach iterm $buffers {
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set output [$output getNet]
    if {$output ne "NULL"} {
      set found [lindex [eco_chain_step $output] 0]
      if {$found ne "" && ![string match port:* $found]} {
        return [list $found $iterm]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port:[$bterm getName] ""]
  }
  return [list "" ""]
}

# chain 0 from its scan input, each element with the pin that enters it
proc eco_chain {scan_input} {
  set chain {}
  set net [port_net $scan_input]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm X] getNet]
    }
  }
  for {set count 0} {$count < 100000} {incr count} {
    lassign [eco_chain_step $net] next entry
    if {$next eq "" || [string match port:* $next]} {
      return $chain
    }
    lappend chain [list $next $entry]
    set net [[$next findITerm Q] getNet]
  }
  error "chain from $scan_input does not end"
}

# New flops go into chain 0, those of clk_cfg among its clk_cfg flops ahead
# of the lockup latch and those of clk after it, each group after the chain
# flop of its domain nearest to the group.
proc eco_stitch {flops} {
  set chain [eco_chain [lindex $::scan_inputs 0]]
  set names [lmap element $chain {[lindex $element 0] getName}]
  set latch [lsearch -glob $names scan_lockup_*]
  if {$latch < 0} {
    error "chain 0 has no lockup latch ([llength $chain] elements found)"
  }
  lappend ::eco_chain_lines "chain 0 before the ECO: [expr {[llength $chain] - 1}] flops, lockup latch at [expr {$latch + 1}]"
  set segments [dict create clk_cfg [lrange $chain 0 $latch-1] clk [lrange $chain $latch+1 end]]
  set groups [dict create clk_cfg {} clk {}]
  foreach inst $flops {
    set source [eco_clock_source [[$inst findITerm CLK] getNet]]
    dict lappend groups $source $inst
  }
  dict for {clock group} $groups {
    if {[llength $group] == 0} {
      continue
    }
    set xs [lmap inst $group {lindex [eco_center $inst] 0}]
    set ys [lmap inst $group {lindex [eco_center $inst] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set after ""
    set best ""
    foreach element [dict get $segments $clock] {
      set inst [lindex $element 0]
      lassign [eco_center $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set after $inst
      }
    }
    if {$after eq ""} {
      error "chain 0 has no $clock flop"
    }

    # the path to the old successor of that flop now starts at the last
    # new one
    set head [[$after findITerm Q] getNet]
    lassign [eco_chain_step $head] successor entry
    set order [eco_nearest_order $group [eco_center $after]]
    set previous $head
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      eco_touch $previous
      set previous [output_net $inst Q]
    }
    if {$entry ne ""} {
      $entry disconnect
      $entry connect $previous
    } else {
      error "the flop chosen on chain 0 ends the chain"
    }
    eco_touch $previous
    eco_touch $head
    lappend ::eco_chain_lines "chain 0: [llength $order] $clock flops after [$after getName]: [join [lmap inst $order {$inst getName}] {, }]"
  }
}

proc eco_nearest_order {insts start} {
  set order {}
  set here $start
  while {[llength $insts] > 0} {
    set best ""
    set index 0
    foreach inst $insts {
      lassign [eco_center $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $index
      }
      incr index
    }
    set inst [lindex $insts $chosen]
    lappend order $inst
    set here [eco_center $inst]
    set insts [lreplace $insts $chosen $chosen]
  }
  return $order
}

# The same signal on a buffered net is taken from the copy whose driver is
# nearest, so that a new reset or scan enable pin does not load the root.
proc eco_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && ![string match clk* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
          lappend copies $output
          lappend queue $output
        }
      }
    }
  }
  return $copies
}

proc eco_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc eco_fanout {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A copy that already drives the kit's fanout limit of 8 takes no more.
proc eco_nearest_copies {insts} {
  set moved 0
  foreach inst $insts {
    lassign [eco_center $inst] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set copies [eco_copies $net]
      if {[llength $copies] < 2} {
        continue
      }
      set best $net
      set best_distance ""
      foreach copy $copies {
        set center [eco_driver_center $copy]
        if {$center eq "" || ($copy ne $net && [eco_fanout $copy] >= 8)} {
          continue
        }
        set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        eco_touch $best
        incr moved
      }
    }
  }
  lappend ::eco_chain_lines "input pins moved to a nearer buffered copy: $moved"
}

proc eco_changed_nets {} {
  dict values $::eco_touched_nets
}

proc eco_is_fill {name} {
  string match FILLER_* $name
}

# cells added, removed, resized and moved against the start, fill apart
proc eco_write_changes {path start_masters start_status swept} {
  set block [ord::get_db_block]
  set now [dict create]
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {[eco_is_fill $name]} {
      continue
    }
    if {![dict exists $start_masters $name]} {
      lappend added $name
    } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  set removed {}
  dict for {name master} $start_masters {
    if {![dict exists $now $name] && ![eco_is_fill $name]} {
      lappend removed $name
    }
  }
  set out [open $path w]
  puts $out "added [llength $added]"
  foreach name $added { puts $out "  $name" }
  puts $out "removed [llength $removed]"
  foreach name $removed { puts $out "  $name" }
  puts $out "resized [llength $resized]"
  foreach name $resized { puts $out "  $name" }
  puts $out "swept [llength $swept]"
  if {[info exists ::eco_leaves]} {
    puts $out "clock leaves"
    foreach line $::eco_leaves { puts $out "  $line" }
  }
  if {[info exists ::eco_chain_lines]} {
    foreach line $::eco_chain_lines { puts $out $line }
  }
  close $out
}
