set ::clock_tree_built 1
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/lane/config.tcl
ord::set_thread_count $lane_threads

set corner $::env(LANE_CORNER)
read_kit_libraries $corner $lane_macros
read_db $lane_build/final.odb

# a driving cell on the clock port would be counted into every arc, and the
# case analysis on scan_en would drop the shift arcs, so both are left out
set source [open $lane_sdc]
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
set model_sdc $lane_build/model_$corner.sdc
set target [open $model_sdc w]
puts $target [join $kept \n]
close $target

read_constraints $model_sdc
set_propagated_clock [all_clocks]
read_spef $lane_build/final_$corner.spef
write_timing_model -library_name gc_lane_$corner -cell_name gc_lane $lane_build/gc_lane_$corner.lib
