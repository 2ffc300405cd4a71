# Each planned reset tree of a routed level: its depth and buffers, and the
# worst recovery and removal slack at each corner, with the parasitics given
# as one file a corner: % in the path stands for the corner's short name,
# {corner} for its full one (slow_1p08V_125C).
set ::clock_tree_built 1
set level $::env(RESET_LEVEL)
if {$level eq "lane"} {
  source flow/lane/open.tcl
  open_lane final {slow typ fast}
  set sdc $lane_sdc
  set trees $reset_trees
} else {
  source flow/top/open.tcl
  read_top_corners
  read_db $top_build/final.odb
  set sdc $top_sdc
  set trees $reset_trees
}
foreach corner {slow typ fast} {
  set full [string map {sg13g2_stdcell_ {}} $stdcell_corner($corner)]
  read_spef -corner $corner [string map [list {{corner}} $full % $corner] $::env(RESET_SPEF)]
}
read_constraints $sdc
set_propagated_clock [all_clocks]
source flow/common/reset.tcl

proc worst_slack {paths} {
  if {[llength $paths] == 0} {
    error "no timed path to the tree's loads"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc tree_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set depth [expr {max($depth, 1 + [tree_depth [[$inst findITerm X] getNet]])}]
    }
  }
  return $depth
}

set report [open $::env(RESET_REPORT) w]
puts $report [format "%-36s %6s %7s %6s  %s" "synchronizer" loads buffers depth "recovery / removal slack (ns), slow typ fast"]
foreach driver $trees {
  set inst [[ord::get_db_block] findInst $driver]
  set root [[$inst findITerm Q] getNet]
  lassign [reset_loads $root] loads buffers
  set slacks {}
  foreach corner {slow typ fast} {
    set endpoints [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set recovery [worst_slack [find_timing_paths -to $endpoints -path_delay max -corner $corner]]
    set removal [worst_slack [find_timing_paths -to $endpoints -path_delay min -corner $corner]]
    lappend slacks [format "%.3f / %.3f" $recovery $removal]
  }
  puts $report [format "%-36s %6d %7d %6d  %s" $driver [llength $loads] [llength $buffers] [tree_depth $root] [join $slacks ",  "]]
}
close $report
