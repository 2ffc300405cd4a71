source flow/top/open.tcl
open_top 4_global_place

set block [ord::get_db_block]

# clock port behind a clock pin, through the trunk, buffers and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain runs south along its western half and back north along its
# eastern half, so that both of its ends lie at the north edge. Each half
# is a serpentine over bands about as tall as the distance between flops.
proc serpentine {entries southward} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x_low + 1) * ($y_high - $y_low + 1)}]
  set band [expr {max(1, int(sqrt($area / [llength $entries])))}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$southward ? ($y_high - $y) / $band : ($y - $y_low) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc loop_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[center $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 $half-1] 1] [serpentine [lrange $by_x $half end] 0]]
}

proc nearest_order {flops start} {
  set order {}
  set here $start
  while {[llength $flops] > 0} {
    set best ""
    set index 0
    foreach inst $flops {
      lassign [center $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $index
      }
      incr index
    }
    set inst [lindex $flops $chosen]
    lappend order $inst
    set here [center $inst]
    set flops [lreplace $flops $chosen $chosen]
  }
  return $order
}

proc link {net inst} {
  set scan_input [$inst findITerm SCD]
  $scan_input disconnect
  $scan_input connect $net
}

# scan flops by clock
set domains [dict create clk {} clk_cfg {}]
set flops [scan_flops]
foreach inst $flops {
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}
set cfg_flops [dict get $domains clk_cfg]
set clk_flops [dict get $domains clk]

# Two chains of equal length: the first takes the clk_cfg flops and the
# western clk flops, the second the eastern clk flops. The clk_cfg flops
# sit at the north end, so they come first on their chain.
set total [llength $flops]
set first_share [expr {($total + 1) / 2 - [llength $cfg_flops]}]
set by_x [lsort -integer -index 1 [lmap inst $clk_flops {list $inst [lindex [center $inst] 0]}]]
set chain_flops [list [lmap entry [lrange $by_x 0 $first_share-1] {lindex $entry 0}] \
                      [lmap entry [lrange $by_x $first_share end] {lindex $entry 0}]]

set report [open $top_build/reports/scan_chains.rpt w]
set stitched 0
foreach chain {0 1} scan_input $scan_inputs scan_output $scan_outputs {
  set order [loop_order [lindex $chain_flops $chain]]
  set cfg_order {}
  if {$chain == 0} {
    set cfg_order [nearest_order $cfg_flops [port_center $scan_input]]
  }
  set previous [port_net $scan_input]
  foreach inst $cfg_order {
    link $previous $inst
    set previous [output_net $inst Q]
  }

  # A latch that is open while clk_cfg is low holds the last clk_cfg bit
  # for half a cycle, so that skew between the two trees cannot make the
  # first clk flop take the bit early.
  if {[llength $cfg_order] > 0 && [llength $order] > 0} {
    set last [lindex $cfg_order end]
    lassign [center $last] x1 y1
    lassign [center [lindex $order 0]] x2 y2
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_$chain]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$chain]
    [$tie findITerm L_HI] connect [odb::dbNet_create $block scan_lockup_tie_net_$chain]
    [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm Q] connect [odb::dbNet_create $block scan_lockup_net_$chain]
    foreach cell [list $latch $tie] {
      $cell setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      $cell setPlacementStatus PLACED
    }
    set previous [[$latch findITerm Q] getNet]
    puts $report "chain $chain: lockup latch scan_lockup_$chain after [$last getName]"
  }

  foreach inst $order {
    link $previous $inst
    set previous [output_net $inst Q]
  }
  [free_output_port $scan_output] connect $previous

  set length [expr {[llength $cfg_order] + [llength $order]}]
  incr stitched $length
  puts $report "chain $chain: $length flops ([llength $cfg_order] on clk_cfg), $scan_input to $scan_output"
  foreach inst [concat $cfg_order $order] {
    puts $report "  [$inst getName]"
  }
}
close $report
if {$stitched != $total} {
  error "$stitched of $total scan flops are on a chain"
}

global_connect
check_top_constraints
write_db $top_build/5_scan_stitch.odb
