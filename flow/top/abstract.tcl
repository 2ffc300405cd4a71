set ::clock_tree_built 1
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/top/config.tcl
ord::set_thread_count $top_threads

set corner $::env(TOP_CORNER)
read_kit_libraries $corner $top_macros
read_liberty $lane_views/gc_lane_$corner.lib
read_db $top_build/final.odb

# hand-off abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $top_build/sequim_gc.lef
}

# as for the lane's views: no driving cell on the clock ports and no case
# analysis, one corner in the session
set source [open $top_sdc]
set kept {}
set continued 0
foreach line [split [read $source] \n] {
  if {$continued || [regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    set continued [string match {*\\} $line]
    continue
  }
  lappend kept $line
}
close $source
set model_sdc $top_build/model_$corner.sdc
set target [open $model_sdc w]
puts $target [join $kept \n]
close $target

read_constraints $model_sdc
set_propagated_clock [all_clocks]
# the lanes are timed by their own views, which hold their parasitics
read_spef $top_build/final_$corner.spef
write_timing_model -library_name sequim_gc_$corner -cell_name sequim_gc $top_build/sequim_gc_$corner.lib
