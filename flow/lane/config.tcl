proc lane_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# design
set lane_top gc_lane
set lane_build [lane_setting LANE_BUILD build/gc_lane]
set lane_netlist [lane_setting LANE_NETLIST $lane_build/synth.v]
set lane_sdc [lane_setting LANE_SDC constraints/gc_lane.func.sdc]
set lane_macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set lane_threads 4

# floorplan
# signals may use Metal1 to Metal5, but routing starts on Metal2 because
# Metal1 holds the rails and the cell pins
set signal_layers Metal2-Metal5
set die_width 770.40
set die_height 1156.68
set core_margin_x 4.80
set core_margin_y 3.78
set macro_halo 10.0
set bitmap_lo_bottom 381.78
set pin_layer Metal3
set pin_length 1.0
# growth after the scan swap, from repair and port buffers (6%) and from the
# clock tree and hold repair still to come (4%)
set later_growth 1.10

# grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 45.36
set metal5_offset 11.34
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 18.9

# placement
set place_density 0.60

# clock tree
# The memories' clock pins are hung apart from the register tree and lead
# the register mean. Each lead is what the memory's read path lacks of 0.6 ns
# of setup slack at the slow corner with no lead, and at least 0.15 ns, which
# keeps part of the relief for inputs that need up to 1.0 ns of hold there.
# The plan's table of clock leads gives the slacks behind these values.
set clock_port clk
# edge at the lane's clock pin in the top, for the lane's clock report
set clock_port_edge 0.05
set clock_cluster_size 8
set clock_skew_limit 0.15
set memory_clock_leads {
  u_bitmap_lo 0.25
  u_bitmap_hi 0.15
  u_revmap    0.15
}
set memory_clock_tolerance 0.05
set memory_root_buffer sg13g2_buf_8
set memory_end_buffers {sg13g2_buf_2 sg13g2_buf_4}

# timing repair
set repair_corners {slow fast}
set hold_margin 0.10
set hold_area_limit 0.10

# global route
# No capacity is held back on any layer. The corridor beside the lower
# bitmap and the strip west of the memories are the only vertical paths
# between the bands, and with the usual adjustments they overflow although
# their tracks suffice for the detailed router.
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set route_slack_limit -0.10

# antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# detailed route
set route_seed 7
set route_options [list -or_seed $route_seed -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]

# repairs on the routed lane, against extracted wires
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1]}
set scan_outputs {scan_out[0] scan_out[1]}

# a later implementation's own settings
if {[info exists ::env(LANE_SETTINGS)] && $::env(LANE_SETTINGS) ne ""} {
  source $::env(LANE_SETTINGS)
}
