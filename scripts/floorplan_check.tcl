set level $::env(CHECK_LEVEL)
set odb_path $::env(CHECK_ODB)
set def_path $::env(CHECK_DEF)
set data $::env(CHECK_DATA)
set report_path $::env(CHECK_REPORT)

foreach path [list $odb_path $def_path] {
  if {![file readable $path]} {
    error "floorplan check of $level: cannot read $path"
  }
}
if {$data ni {placed final}} {
  error "floorplan check of $level: CHECK_DATA is '$data', not placed or final"
}

if {$level eq "lane"} {
  source flow/lane/config.tcl
  set scan_chains_expected 2
} elseif {$level eq "top"} {
  source flow/top/config.tcl
  set scan_chains_expected 10
} else {
  error "floorplan check: CHECK_LEVEL is '$level', not lane or top"
}

read_db $odb_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

set faults {}
set lines {}
proc fault {text} {
  lappend ::faults $text
  lappend ::lines "FAIL  $text"
}
proc note {text} {
  lappend ::lines "      $text"
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# routed or not
set def_file [open $def_path]
set def_text [read $def_file]
close $def_file
if {[regexp -line {^\s*DESIGN\s+(\S+)\s*;} $def_text -> def_design] && $def_design ne [$block getName]} {
  fault "$def_path holds $def_design, the database holds [$block getName]"
}
set signal_layers_used [dict create]
set in_nets 0
set net_name ""
foreach line [split $def_text \n] {
  if {[regexp {^\s*NETS\s+\d+} $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^\s*END\s+NETS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> net_name]} {
    continue
  }
  foreach {all layer} [regexp -all -inline {(?:^|\s)(?:ROUTED|FIXED|COVER|NEW)\s+([A-Za-z]\w*)} $line] {
    if {![dict exists $signal_layers_used $layer $net_name]} {
      dict set signal_layers_used $layer $net_name 1
    }
  }
}
unset def_text
set routed [dict create]
dict for {layer nets} $signal_layers_used {
  set routed [dict merge $routed $nets]
}
set routed_nets [dict size $routed]
if {$data eq "final" && $routed_nets == 0} {
  fault "no signal net of $def_path is routed: placed data cannot pass as final"
}

# utilization
set target $::env(CHECK_UTILIZATION)
set tolerance $::env(CHECK_TOLERANCE)
set growth [expr {$data eq "placed" ? $::env(CHECK_GROWTH) : 1.0}]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set block_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + [area_of $master]}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [area_of $master]}]
    incr cell_count
  }
}
set free_area [expr {$core_area - $block_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set low [expr {($target - $tolerance) / $growth}]
set high [expr {($target + $tolerance) / $growth}]
set text [format "utilization %.1f%% (%d cells, %.0f um2 over %.0f um2 of core less blocks), allowed %.1f%% to %.1f%%" \
  $utilization $cell_count $cell_area $free_area $low $high]
if {$utilization < $low || $utilization > $high} {
  fault $text
} else {
  note $text
}
if {$data eq "placed"} {
  note [format "placed data: the band is %.0f%% +/- %.0f points less %.0f%% of growth still to come" \
    $target $tolerance [expr {100 * ($growth - 1)}]]
}

# macros
proc find_block {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fault "[llength $found] blocks match $pattern, where one belongs"
    return ""
  }
  return [lindex $found 0]
}

# edge of a block that its signal pins lie on, from their mean position
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set gaps [list north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
    east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}]]
  return [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
}

proc check_block {pattern orients side edges} {
  set inst [find_block $pattern]
  if {$inst eq ""} {
    return ""
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set found_side [pin_side $inst]
  set problems {}
  if {[$inst getOrient] ni $orients} {
    lappend problems "orientation [$inst getOrient], expected [join $orients { or }]"
  }
  if {$found_side ne $side} {
    lappend problems "pins face $found_side, expected $side"
  }
  set area [expr {$::level eq "top" ? [$::block getDieArea] : [$::block getCoreArea]}]
  set slack [expr {$::level eq "top" ? 0 : $::dbu}]
  foreach edge $edges {
    switch $edge {
      north { set gap [expr {[$area yMax] - [$box yMax]}] }
      south { set gap [expr {[$box yMin] - [$area yMin]}] }
      east  { set gap [expr {[$area xMax] - [$box xMax]}] }
      west  { set gap [expr {[$box xMin] - [$area xMin]}] }
    }
    if {$gap > $slack} {
      lappend problems [format "%.2f um from the %s edge" [microns $gap] $edge]
    }
  }
  set where [format "%s at (%.2f, %.2f) %s, pins %s" $name [microns [$box xMin]] [microns [$box yMin]] \
    [$inst getOrient] $found_side]
  if {[llength $problems] > 0} {
    fault "$where: [join $problems {, }]"
  } else {
    note $where
  }
  return $inst
}

if {$level eq "lane"} {
  check_block *u_bitmap_hi* {R0} south {north west}
  check_block *u_bitmap_lo* {MX} north {west}
  check_block *u_revmap* {MX} north {south west}
} else {
  set lanes {}
  foreach {lane orient side edges} {
    0 R0 east {north west}
    1 MY west {north east}
    2 R0 east {south west}
    3 MY west {south east}
  } {
    lappend lanes [check_block u_lane$lane [list $orient] $side $edges]
  }
  set column {}
  foreach name {u_stage_src u_stage_lba u_stage_dst} {
    lappend column [check_block ${name}* {R90 R270 MXR90 MYR90} west {}]
  }

  # staging column against the east lanes
  if {"" ni $lanes && "" ni $column} {
    set spine_west [[[lindex $lanes 0] getBBox] xMax]
    set spine_east [[[lindex $lanes 1] getBBox] xMin]
    set spine_middle [expr {($spine_west + $spine_east) / 2}]
    set column_west [lsort -unique [lmap inst $column {[$inst getBBox] xMin}]]
    if {[llength $column_west] != 1} {
      fault "staging SRAMs are not in one column: west edges at [lmap x $column_west {microns $x}] um"
    }
    foreach inst $column {
      set box [$inst getBBox]
      if {[$box xMin] < $spine_middle || [$box xMax] > $spine_east} {
        fault [format "%s spans x %.2f to %.2f um, outside the east half of the spine (%.2f to %.2f um)" \
          [$inst getName] [microns [$box xMin]] [microns [$box xMax]] [microns $spine_middle] [microns $spine_east]]
      }
    }
    note [format "spine %.2f um wide, staging column %.2f um from the east lanes" \
      [microns [expr {$spine_east - $spine_west}]] [microns [expr {$spine_east - [[[lindex $column 0] getBBox] xMax]}]]]
  }

  # channels between the lanes
  if {"" ni $lanes} {
    foreach {north south} {0 2 1 3} {
      set channel [microns [expr {[[[lindex $lanes $north] getBBox] yMin] - [[[lindex $lanes $south] getBBox] yMax]}]]
      set text [format "channel between u_lane%d and u_lane%d %.2f um, at most %.1f um" $north $south $channel $channel_limit]
      if {$channel < 0 || $channel > 40.0 + 1e-6} {
        fault $text
      } else {
        note $text
      }
    }
  }
  if {$channel_limit > 40.0} {
    fault "flow/top/config.tcl allows channels of $channel_limit um, over 40 um"
  }
  if {abs($target_utilization * 100 - $target) > 1e-6} {
    fault "flow/top/config.tcl aims at [expr {$target_utilization * 100}]% utilization, not $target%"
  }
}

# halos
set halo [expr {round($macro_halo * $dbu)}]
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend halo_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc inside_halo {box} {
  foreach halo_box $::halo_boxes {
    lassign $halo_box name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return $name
    }
  }
  return ""
}
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} {
    continue
  }
  set owner [inside_halo [$inst getBBox]]
  if {$owner ne ""} {
    lappend intruders "[$inst getName] near $owner"
  }
}
set rows_inside 0
foreach row [$block getRows] {
  if {[inside_halo [$row getBBox]] ne ""} {
    incr rows_inside
  }
}
if {[llength $intruders] > 0} {
  fault "[llength $intruders] cells inside the $macro_halo um halo of a block, such as [join [lrange $intruders 0 4] {, }]"
} elseif {$rows_inside > 0} {
  fault "$rows_inside rows reach into the $macro_halo um halo of a block"
} else {
  note "no cell or row inside the $macro_halo um halo of the [llength $halo_boxes] blocks"
}

# pin sides
set die [$block getDieArea]
proc port_edge {bterm} {
  set die $::die
  set edges {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
  }
  return [lsort -unique $edges]
}
set misplaced {}
set port_count 0
if {$level eq "lane"} {
  set third [expr {[$die dy] / 3.0}]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr port_count
    set edges [port_edge $bterm]
    set box [$bterm getBBox]
    if {$edges ne "east" || [$box yMin] < [$die yMin] + $third || [$box yMax] > [$die yMin] + 2 * $third} {
      lappend misplaced [format "%s (%s, y %.2f um)" [$bterm getName] [join $edges /] [microns [$box yMin]]]
    }
  }
  set rule "in the middle third of the east edge"
} else {
  set groups {
    north {load_* axil_* clk clk_cfg rst_n rst_cfg_n scan_*}
    south {move_* cpl_*}
    west {swap_*}
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr port_count
    set name [$bterm getName]
    set side ""
    foreach {edge patterns} $groups {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $name]} {
          set side $edge
        }
      }
    }
    set edges [port_edge $bterm]
    if {$side eq "" || $edges ne $side} {
      lappend misplaced "$name on [expr {$edges eq {} ? {no edge} : [join $edges /]}], expected [expr {$side eq {} ? {no such port} : $side}]"
    }
  }
  set rule "on their edges (loads, AXI4-Lite, clocks, resets and scan north, moves and completions south, map cache west)"
}
if {[llength $misplaced] > 0} {
  fault "[llength $misplaced] of $port_count pins are not $rule: [join [lrange $misplaced 0 9] {; }]"
} else {
  note "$port_count pins $rule"
}

# scan chains
proc master_pins {master} {
  return [lmap mterm [$master getMTerms] {$mterm getName}]
}
proc is_flop {inst} {
  set pins [master_pins [$inst getMaster]]
  return [expr {"CLK" in $pins && "Q" in $pins && "D" in $pins}]
}
proc is_latch {inst} {
  set pins [master_pins [$inst getMaster]]
  return [expr {("GATE" in $pins || "GATE_N" in $pins) && "D" in $pins && "Q" in $pins}]
}
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}
proc passes_through {inst} {
  return [expr {![$inst isBlock] && ![is_flop $inst] && ![is_latch $inst] && [llength [signal_inputs $inst]] == 1}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      if {![passes_through $inst]} {
        return ""
      }
      set iterm [lindex [signal_inputs $inst] 0]
    }
  }
  return ""
}

# chain elements on a net and behind buffers and inverters on it
proc chain_stops {start} {
  set stops {}
  set registers {}
  set seen [dict create]
  set nets [list $start]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$inst isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend stops [list block $iterm]
        }
      } elseif {$pin eq "SCD"} {
        lappend stops [list flop $inst]
      } elseif {[is_latch $inst] && $pin eq "D"} {
        lappend stops [list latch $inst]
      } elseif {[is_flop $inst] || [is_latch $inst]} {
        lappend registers $inst
      } elseif {[passes_through $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $stops $registers]
}

# flops that drive an asynchronous reset, and the reset synchronizers
set reset_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match -nocase *reset_sync* [$inst getName]] && [is_flop $inst]} {
    dict set reset_flops [$inst getName] 1
  }
  set reset_pins {RESET_B SET_B}
  if {[$inst isBlock]} {
    set reset_pins {rst_n}
  }
  foreach pin $reset_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      if {[is_flop $source]} {
        dict set reset_flops [$source getName] 1
        break
      }
      if {![passes_through $source]} {
        break
      }
      set net [[lindex [signal_inputs $source] 0] getNet]
    }
  }
}

# Spare flops stay off the chains, so they are counted apart by name. Those
# that an ECO has put on the top's chains are listed with its used spares
# and count as scan flops.
set used_flops {}
if {$level eq "top" && [info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  set used_path $::env(CHECK_SPARES_USED)
  if {[catch {open $used_path} used_file]} {
    error "floorplan check of $level: cannot read $used_path"
  }
  set used_lines [split [string trim [read $used_file]] \n]
  close $used_file
  set column [lsearch -exact [split [lindex $used_lines 0] ,] spare]
  if {$column < 0} {
    error "floorplan check of $level: $used_path has no spare column"
  }
  foreach line [lrange $used_lines 1 end] {
    set name [lindex [split $line ,] $column]
    if {[regexp {^spare_[A-Za-z0-9]+_dff_[0-9]+$} $name]} {
      lappend used_flops $name
    }
  }
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [$inst findITerm SCD] ne "NULL"} {
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $used_flops} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set on_chain [dict create]
set reset_on_chain {}
for {set index 0} {$index < $scan_chains_expected} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output_name "scan_out\[$index\]"
  if {$input eq "NULL" || [$block findBTerm $output_name] eq "NULL"} {
    fault "no port scan_in\[$index\] or $output_name"
    continue
  }
  set net [$input getNet]
  set length 0
  set domain ""
  set domains {}
  set latched 0
  set via ""
  set problem ""
  while {$problem eq ""} {
    lassign [chain_stops $net] stops registers
    if {[llength $stops] != 1} {
      set problem "splits or ends after $length flops (next: [join [lmap stop $stops {lindex $stop 0}] {, }])"
      break
    }
    lassign [lindex $stops 0] kind item
    if {$kind eq "port"} {
      if {$item ne $output_name} {
        set problem "ends at port $item"
      }
      break
    }
    if {$kind eq "block"} {
      # lane chain, wired straight between the ports and the lane
      if {$level ne "top" || $length > 0 || $via ne ""} {
        set problem "passes into [[$item getInst] getName] after $length flops"
        break
      }
      if {[llength $registers] > 0} {
        set problem "has registers on its wire to [[$item getInst] getName]: [[lindex $registers 0] getName]"
        break
      }
      set lane [$item getInst]
      set lane_pin [string map {scan_in scan_out} [[$item getMTerm] getName]]
      set via "[$lane getName]/$lane_pin"
      set lane_output [$lane findITerm $lane_pin]
      if {$lane_output eq "NULL" || [$lane_output getNet] eq "NULL"} {
        set problem "has no net on $via"
        break
      }
      set net [$lane_output getNet]
      lassign [chain_stops $net] stops registers
      if {[llength $stops] != 1 || [lindex $stops 0 1] ne $output_name || [llength $registers] > 0} {
        set problem "does not run from $via to $output_name through buffers alone"
      }
      break
    }
    set name [$item getName]
    if {[dict exists $on_chain $name]} {
      set problem "reaches $name a second time, which is on chain [dict get $on_chain $name]"
      break
    }
    if {[dict exists $reset_flops $name]} {
      lappend reset_on_chain "$name on chain $index"
    }
    if {$kind eq "latch"} {
      set gate [$item findITerm GATE_N]
      if {$gate eq "NULL"} {
        set gate [$item findITerm GATE]
      }
      if {[clock_source $gate] ne $domain} {
        set problem "has latch $name clocked from '[clock_source $gate]' after a '$domain' flop"
        break
      }
      set latched 1
    } else {
      set clock [clock_source [$item findITerm CLK]]
      if {$clock eq ""} {
        set problem "holds $name, whose clock comes from no port"
        break
      }
      if {$domain ne "" && $clock ne $domain && !$latched} {
        set problem "passes from $domain to $clock at $name without a lockup latch"
        break
      }
      if {$domain ne "" && $clock ne $domain} {
        note "chain $index: lockup latch between $domain and $clock before $name"
      }
      set domain $clock
      if {$clock ni $domains} {
        lappend domains $clock
      }
      set latched 0
      incr length
    }
    dict set on_chain $name $index
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "ends at $name, whose Q is open"
    }
  }
  if {$problem ne ""} {
    fault "scan chain $index from scan_in\[$index\] $problem"
  } elseif {$via ne ""} {
    note "scan chain $index runs through $via"
  } else {
    note "scan chain $index: $length flops on [join $domains { then }], scan_in\[$index\] to $output_name"
  }
}
set latches [llength [lmap {name chain} $on_chain {if {![is_latch [$block findInst $name]]} continue; set name}]]
set spares_on_chain [lmap {name chain} $on_chain {
  if {![string match spare_* $name] || $name in $used_flops} continue
  set name
}]
foreach name $used_flops {
  if {[dict exists $on_chain $name]} {
    note "used spare flop $name on scan chain [dict get $on_chain $name]"
  } else {
    fault "used spare flop $name is on no scan chain"
  }
}
if {[dict size $on_chain] - $latches - [llength $spares_on_chain] != $scan_flops} {
  fault "[expr {[dict size $on_chain] - $latches - [llength $spares_on_chain]}] of $scan_flops scan flops are on a chain"
}
if {[llength $spares_on_chain] > 0} {
  fault "spare flops on a scan chain: [join [lrange $spares_on_chain 0 4] {, }]"
} else {
  note "$spare_flops spare flops (spare_*) off the chains"
}
if {[llength $reset_on_chain] > 0} {
  fault "reset registers on a scan chain, where shifting would reset the logic behind them: [join $reset_on_chain {, }]"
} else {
  note "reset registers off the chains: [join [lsort [dict keys $reset_flops]] {, }]"
}
if {[llength $scan_inputs] != 2 || [llength $scan_outputs] != 2} {
  fault "the flow settings stitch [llength $scan_inputs] chains at the $level, where 2 belong"
}

# scan enable into the lanes through buffers alone
if {$level eq "top"} {
  set reached {}
  set seen [dict create]
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$inst isBlock] && [[$iterm getMTerm] getName] eq "scan_en"} {
        lappend reached [$inst getName]
      } elseif {[passes_through $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set lanes_reached [lsort -unique $reached]
  if {[llength $lanes_reached] != 4} {
    fault "scan_en reaches [llength $lanes_reached] lanes through buffers alone ([join $lanes_reached {, }]), where 4 belong"
  } else {
    note "scan_en reaches [join $lanes_reached {, }] through buffers alone"
  }
}

# routing layers
proc level_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}
if {$level eq "lane"} {
  set signal_top Metal5
  set power_only TopMetal1
  set settings_top [lindex [split $signal_layers -] end]
} else {
  set signal_top TopMetal1
  set power_only TopMetal2
  set settings_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
}
set highest [level_of $signal_top]
if {[level_of $settings_top] > $highest} {
  fault "the flow lets $level signals reach $settings_top, above $signal_top"
}
if {[$block getMaxRoutingLayer] > $highest} {
  fault "the database lets signals reach routing level [$block getMaxRoutingLayer], above $signal_top"
}
set high_nets {}
dict for {layer nets} $signal_layers_used {
  set found [$tech findLayer $layer]
  if {$found ne "NULL" && [$found getRoutingLevel] > $highest} {
    lappend high_nets "[dict size $nets] nets on $layer, such as [lindex [dict keys $nets] 0]"
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        lappend high_nets "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] >= [level_of $power_only]} {
        lappend high_nets "special net [$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
if {[llength $high_nets] > 0} {
  fault "signals above $signal_top, where $power_only carries power only: [join [lrange $high_nets 0 9] {; }]"
} else {
  note "signals up to $signal_top ($routed_nets routed nets), $power_only power only"
}

# verdict
set out [open $report_path w]
puts $out "$level floorplan check, $data data: $odb_path, $def_path"
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $faults] > 0} {
  error "$level floorplan check failed on [llength $faults] items"
}
puts "$level floorplan check passed"
