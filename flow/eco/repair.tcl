source flow/top/open.tcl
source flow/top/clocks.tcl
source flow/top/routing.tcl
open_top_built eco_3_routed extracted $top_build/reports/eco_routed

set block [ord::get_db_block]

# Repair may resize only the cells that the ECO made, and buffer only the
# nets on them, so that every start cell keeps its size and place.
set source [open $top_build/reports/eco_changes.txt]
set new_cells [dict create]
set section ""
foreach line [split [read $source] \n] {
  if {[regexp {^(\w+)} $line -> word]} {
    set section $word
  } elseif {$section eq "added" && [regexp {^  (\S+)$} $line -> name]} {
    dict set new_cells $name 1
  }
}
close $source
set held 0
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
# A start net that gained a new load may be buffered, since the new load can
# take it over the fanout limit. Its driver keeps its size.
foreach net [$block getNets] {
  set fresh 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      set fresh 1
    }
  }
  if {!$fresh && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
puts "repair: $held start cells held"

set summary [list [report_slack "after the edit, extracted"]]
set_route_adjustments
set route_args [list -output_drc $top_build/reports/eco_repair_drc.rpt -verbose 1]
set repaired [repair_routed "eco repair" 0.0 $eco_hold_margin $route_args $fill_cells \
  $top_build/reports/eco_repaired $top_build/reports/eco_repair_limits.rpt]
if {$repaired} {
  lappend summary [report_slack "after repair, extracted"]
  lappend summary "router violations [route_violations $top_build/reports/eco_repair_drc.rpt]"
} else {
  lappend summary "repair: nothing to repair"
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set report [open $top_build/reports/eco_repair.rpt w]
puts $report [join $summary \n]
close $report

# the final stage of the top reads this checkpoint
write_db $top_build/15_eco.odb
