source flow/common/kit.tcl

set views $::env(CHECK_HANDOFF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set report_path $::env(CHECK_REPORT)
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc view {name} {
  set path $::views/$name
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# a view that reads with a warning is not taken as read, unless it is the
# warning given, which the caller then judges itself
proc read_view {command {accepted {}}} {
  tee -variable messages $command
  set misses {}
  foreach miss [regexp -all -inline -line {^.*(?:ERROR|WARNING|Error|Warning).*$} $messages] {
    if {$accepted eq "" || [string first "\[WARNING $accepted\]" $miss] < 0} {
      lappend misses $miss
    }
  }
  if {[llength $misses] > 0} {
    error "[lrange $command 0 end-1] [file tail [lindex $command end]] gave:\n[join [lrange $misses 0 9] \n]"
  }
}

set lines [list "hand-off views of sequim_gc opened at [dict get $corner_names $corner], mode $mode" ""]
set faults {}
set notes {}

# abstracts, timing views and netlist
read_kit_lefs $macros
read_view [list read_lef [view gc_lane.lef]]
read_view [list read_lef [view sequim_gc.lef]]
read_kit_libraries $corner $macros
read_view [list read_liberty [view gc_lane_$corner.lib]]
read_view [list read_liberty [view sequim_gc_$corner.lib]]
read_view [list read_verilog [view sequim_gc.v]] STA-9701
read_view [list link_design sequim_gc] STA-9701

# The spare diodes' pins are open by design, so the warning on inputs on no
# net is taken only when each such input is a spare's.
set open_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && ![string match spare_* [$inst getName]]} {
      lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_inputs] > 0} {
  error "[llength $open_inputs] inputs on no net, such as [join [lrange $open_inputs 0 4] {, }]"
}

# the lanes and SRAMs are Liberty cells, not modules of the netlist
set lane_cells [get_cells -quiet $lanes]
set lane_refs [lsort -unique [lmap cell $lane_cells {get_property $cell ref_name}]]
set unlinked {}
foreach cell $lane_cells {
  if {[get_property $cell is_hierarchical]} {
    lappend unlinked [get_full_name $cell]
  }
}
lappend lines [format "lanes          %d instances of %s from %s" [llength $lane_cells] [join $lane_refs ,] gc_lane_$corner.lib]
if {[llength $lane_cells] != 4 || $lane_refs ne "gc_lane" || [llength $unlinked] > 0} {
  lappend faults "the netlist does not hold four gc_lane cells from the lane's Liberty view"
}
set srams [get_cells -quiet -filter "is_memory == 1" *]
lappend lines [format "top SRAMs      %d: %s" [llength $srams] [join [lmap cell $srams {get_full_name $cell}] ", "]]
if {[llength $srams] != 3} {
  lappend faults "[llength $srams] SRAMs in the top netlist, where 3 belong"
}

# the netlist's ports, the Liberty view's pins and the abstract's signal pins agree
set netlist_pins {}
foreach port [get_ports *] {
  lappend netlist_pins "[get_full_name $port] [get_property $port direction]"
}
set liberty_pins {}
foreach pin [get_lib_pins sequim_gc_$corner/sequim_gc/*] {
  lappend liberty_pins "[get_name $pin] [get_property $pin direction]"
}
set master [[ord::get_db] findMaster sequim_gc]
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
    continue
  }
  lappend lef_pins "[$term getName] [string tolower [$term getIoType]]"
}
lappend lines [format "pins           %d in the netlist, %d in the Liberty view, %d signal and %d supply pins (%s) in the LEF" \
  [llength $netlist_pins] [llength $liberty_pins] [llength $lef_pins] [llength $supplies] [join $supplies ", "]]
set lef_size [format "%.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
lappend lines "LEF macro      sequim_gc, [$master getType], $lef_size"
foreach {name other} [list "Liberty view" $liberty_pins "LEF" $lef_pins] {
  set missing {}
  foreach pin $netlist_pins {
    if {$pin ni $other} {
      lappend missing [lindex $pin 0]
    }
  }
  set extra {}
  foreach pin $other {
    if {$pin ni $netlist_pins} {
      lappend extra [lindex $pin 0]
    }
  }
  if {[llength $missing] || [llength $extra]} {
    lappend faults "the $name differs from the netlist: [llength $missing] ports missing or of another direction, such as [lrange $missing 0 2], and [llength $extra] of its own, such as [lrange $extra 0 2]"
  }
}

if {[llength $faults] > 0} {
  error "hand-off views at $corner: [join $faults {; }]"
}

# parasitics of the top, the lanes' own being in their timing views
read_view [list read_spef [view sequim_gc_$corner.spef]]
tee -quiet -variable annotation {report_parasitic_annotation}
lappend lines "parasitics     [string map {\n { }} [string trim $annotation]]"

# the hand-off constraints must read on their own
set sdc [view sequim_gc.$mode.sdc]
set source [open $sdc]
set sourced [lmap {line path} [regexp -all -inline -line {^\s*source\s+(\S+)} [read $source]] {set path}]
close $source
if {[llength $sourced] > 0} {
  error "[file tail $sdc] sources [join $sourced {, }], which the hand-off does not hold"
}
tee -variable messages [list read_sdc $sdc]
set misses [regexp -all -inline -line {^.*(?:not found|does nothing|no valid objects|Error|ERROR).*$} $messages]
if {[llength $misses] > 0} {
  error "[file tail $sdc] does not fit the netlist:\n[join $misses \n]"
}
foreach warning [regexp -all -inline -line {^.*WARNING.*$} $messages] {
  lappend notes "read_sdc: [string trim $warning]"
}
set_propagated_clock [all_clocks]

# what integration sees first
tee -quiet -variable setup_check {check_setup -verbose}
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_check -> unconstrained

# The spare flops' clock pins are tied, and no other register may be unclocked.
# A spare flop that an ECO has clocked is named in CHECK_CLOCKED_SPARES and
# must be clocked.
set clocked_spares [expr {[info exists ::env(CHECK_CLOCKED_SPARES)] ? $::env(CHECK_CLOCKED_SPARES) : {}}]
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend spare_flops [$inst getName]
  }
}
set unclocked_count 0
set unclocked {}
set listing 0
foreach line [split $setup_check \n] {
  if {[regexp {There (?:is|are) (\d+) unclocked register/latch pins?\.} $line -> unclocked_count]} {
    set listing 1
  } elseif {$listing && [regexp {^  (\S+)$} $line -> pin]} {
    lappend unclocked $pin
  } else {
    set listing 0
  }
}
if {[llength $unclocked] != $unclocked_count} {
  error "check_setup gives $unclocked_count unclocked register pins and lists [llength $unclocked]"
}
set spare_clocks [lsearch -all -inline -regexp $unclocked {^spare_[^/]+/CLK$}]
set other_clocks [lsearch -all -inline -not -regexp $unclocked {^spare_[^/]+/CLK$}]
set spare_faults {}
foreach flop $clocked_spares {
  if {$flop ni $spare_flops} {
    lappend spare_faults "$flop is no spare flop of the netlist"
  } elseif {"$flop/CLK" in $spare_clocks} {
    lappend spare_faults "$flop/CLK unclocked, where the ECO clocks it"
  }
}
foreach flop $spare_flops {
  if {$flop ni $clocked_spares && "$flop/CLK" ni $spare_clocks} {
    lappend spare_faults "$flop/CLK clocked, where no ECO clocks it"
  }
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
lappend lines "clocks         [join [lmap clock [all_clocks] {format "%s %.2f ns" [get_name $clock] [get_property $clock period]}] ", "]" \
  "unconstrained  $unconstrained endpoints" \
  "unclocked      [llength $spare_clocks] spare flop clock pins (spare_*/CLK), [llength $other_clocks] other register pins" \
  "clocked spares [llength $clocked_spares] by an ECO[expr {[llength $clocked_spares] ? ": [join $clocked_spares {, }]" : ""}]" \
  [format "worst slack    setup %.3f ns, hold %.3f ns" $setup $hold] \
  "" "check_setup -verbose:" [expr {[string trim $setup_check] eq "" ? "  clean" : [string trimright $setup_check]}]

set out [open $report_path w]
puts $out [join $lines \n]
foreach text $notes {
  puts $out "NOTE  $text"
}
close $out
report_checks -path_delay max -format end -group_path_count 3 -digits 3 >> $report_path
report_checks -path_delay min -format end -group_path_count 3 -digits 3 >> $report_path
puts [join $lines \n]
if {[llength $other_clocks] > 0} {
  puts "FAIL  $corner $mode: unclocked register pins other than spare flop clocks: [llength $other_clocks], such as [join [lrange $other_clocks 0 4] {, }]"
  error "unclocked register pins at $corner, mode $mode"
}
if {[llength $spare_faults] > 0} {
  puts "FAIL  $corner $mode: spare flop clocks other than listed: [llength $spare_faults], such as [join [lrange $spare_faults 0 2] {; }]"
  error "spare flop clocks at $corner, mode $mode"
}
puts [format "%-5s %-5s setup %8.3f  hold %8.3f  unconstrained %d  unclocked spares %d" \
  $corner $mode $setup $hold $unconstrained [llength $spare_clocks]]
