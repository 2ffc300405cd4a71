# constraints/NAME.MODE.sdc of a level, NAME from CHECK_LANE_CONSTRAINTS or
# CHECK_TOP_CONSTRAINTS
proc constraints_file {level mode} {
  set variable [dict get {gc_lane CHECK_LANE_CONSTRAINTS sequim_gc CHECK_TOP_CONSTRAINTS} $level]
  set name $level
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set name $::env($variable)
  }
  set path constraints/$name.$mode.sdc
  if {![file readable $path]} {
    error "cannot read $path ($variable)"
  }
  return $path
}

# the lane's views that the top is timed with
proc lane_liberty {corner} {
  set views build/gc_lane
  if {[info exists ::env(CHECK_LANE_VIEWS)] && $::env(CHECK_LANE_VIEWS) ne ""} {
    set views $::env(CHECK_LANE_VIEWS)
  }
  set path $views/gc_lane_$corner.lib
  if {![file readable $path]} {
    error "cannot read $path (CHECK_LANE_VIEWS)"
  }
  return $path
}

# clock periods as read, for the reports
proc clock_periods {} {
  return [join [lsort [lmap clock [all_clocks] {
    format "%s %.2f ns" [get_name $clock] [get_property $clock period]
  }]] ", "]
}
