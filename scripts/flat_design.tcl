source flow/common/kit.tcl

set corner_names {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m40C
}

proc input_file {variable {corner ""}} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {$corner ne ""} {
    set path [string map [list "{corner}" [dict get $::corner_names $corner]] $path]
  }
  if {![file readable $path]} {
    error "cannot read $path ($variable)"
  }
  return $path
}

# the lanes are linked by their netlist, not their timing view, and each
# level reads its own parasitics; a SPEF path may hold {corner}
proc load_flat_design {corner} {
  if {![dict exists $::corner_names $corner]} {
    error "no corner '$corner'"
  }
  read_kit_libraries $corner {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
  read_verilog [input_file CHECK_LANE_NETLIST]
  read_verilog [input_file CHECK_TOP_NETLIST]
  link_design sequim_gc

  set lanes [get_cells -quiet {u_lane0 u_lane1 u_lane2 u_lane3}]
  if {[llength $lanes] != 4} {
    error "the top netlist links [llength $lanes] lane instances, where 4 belong"
  }
  set messages ""
  tee -variable read_messages [list read_spef [input_file CHECK_TOP_SPEF $corner]]
  append messages $read_messages
  set lane_spef [input_file CHECK_LANE_SPEF $corner]
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    tee -variable read_messages [list read_spef -path $lane $lane_spef]
    append messages $read_messages
  }
  set misses [regexp -all -inline -line {^.*(?:ERROR|WARNING).*$} $messages]
  if {[llength $misses] > 0} {
    error "the parasitics do not fit the netlists:\n[join [lrange $misses 0 9] \n]"
  }
}

# a built tree leaves a handful of loads on each leaf net, so a register
# clock net with many more means no tree yet
proc clock_tree_built {} {
  set widest 0
  foreach net [get_nets -quiet -of_objects [all_registers -clock_pins]] {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set widest [expr {max($widest, $loads)}]
  }
  return [expr {$widest <= 32}]
}

proc set_clock_mode {data} {
  if {$data eq "final"} {
    if {![clock_tree_built]} {
      error "a register clock net has more than 32 loads: no clock tree is built, so this is no final data"
    }
    set ::clock_tree_built 1
  } elseif {$data ne "placed"} {
    error "CHECK_DATA is '$data', not placed or final"
  }
}
