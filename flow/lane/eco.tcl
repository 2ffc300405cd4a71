set ::clock_tree_built 1
source flow/lane/open.tcl
open_lane 13_fill $repair_corners
set_propagated_clock [all_clocks]
set report_dir $lane_build/reports

# Sign-off's parasitics are read where their folder is given, one file a
# corner named as the kit's Liberty ends. They fit only while the final
# layout is this one, that is while the last ECO changed nothing.
# Otherwise the routed wires are extracted here.
if {$::env(LANE_ECO_SPEF) ne ""} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set spef $::env(LANE_ECO_SPEF)/[string map {sg13g2_stdcell_ {}} $stdcell_corner($corner)].spef
    read_spef -corner $corner $spef
  }

  # a routed net that the files leave out, or cover only in part, shows
  # that they were extracted from another layout
  tee -variable annotation {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      if {[string first / $name] >= 0} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } else {
        set net [get_nets -quiet -of_objects [get_ports $name]]
      }
      if {$net ne "" && [[sta::sta_to_db_net $net] getWire] ne "NULL"} {
        incr missing
      }
    }
  }
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial + $missing > 0} {
    error "sign-off's parasitics in $::env(LANE_ECO_SPEF) are of another layout: $missing routed nets left out, $partial in part"
  }
} else {
  extract_wires $report_dir/eco
}

repair_routed eco $eco_setup_margin $eco_hold_margin $route_options $fill_cells \
  $report_dir/eco $report_dir/eco.rpt

write_db $lane_build/14_eco.odb
