proc top_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# design
set top_name sequim_gc
set top_build [top_setting TOP_BUILD build/sequim_gc]
set top_netlist [top_setting TOP_NETLIST $top_build/synth.v]
set top_sdc [top_setting TOP_SDC constraints/sequim_gc.func.sdc]
set lane_views [top_setting TOP_LANE_VIEWS build/gc_lane]
set top_macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set top_threads 4

# options of the router's own that the tool settings supply
set repair_design_options [top_setting TOP_REPAIR_DESIGN_OPTIONS {}]

# floorplan
set target_utilization 0.56
# Repair, the clock tree and hold repair took the routed top to 1.12 times
# its scan netlist's area (hold buffers 1.0%), so the spine is sized for
# that to end at 56%.
set expected_growth 1.12
set channel_limit 40.0
set macro_halo 10.0
set sram_gap 10.0
set pin_margin 20.0
set clock_pin_spacing 6.0
set strap_clearance 4.0
set middle_span 150.0
set mouth_span 60.0
set mouth_depth 100.0
set mouth_density 40
set module_parts {
  north {u_load_router u_regfile}
  middle {u_desc_merge u_packer u_swap_engine}
  south {u_move_port u_cpl_path}
}

# clock trunk
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set tap_inset 6.0

# clock tree
set tree_fanout 8
set tree_options [top_setting TOP_TREE_OPTIONS {}]
# Each staging SRAM leads the register mean by what its read path lacks of
# 0.6 ns of setup slack at the slow corner with no lead, and by at least
# 0.15 ns, which keeps part of the relief for its inputs' hold. The plan's
# table of clock leads gives the slacks behind these values.
set sram_leads {
  u_stage_src 0.20
  u_stage_lba 0.15
  u_stage_dst 0.20
}
set balance_tolerance 0.04
set chain_limit 12

# clock balance on the routed top, with extracted wires
set routed_balance_tolerance 0.025
set routed_balance_rounds 2

# repair
set hold_margin 0.1
set skew_limit 0.25

# grid
set rail_width 0.44
set topmetal1_width 3.2
set topmetal1_pitch 50.0
set topmetal1_offset 10.0
set topmetal2_width 5.0
set topmetal2_pitch 60.0
set topmetal2_offset 15.0

# placement
set place_density 0.58

# scan
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1]}
set scan_outputs {scan_out[0] scan_out[1]}

# routing
set spine_adjustments {Metal2 0.55 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set channel_adjustments {Metal2 0.2 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set channel_mouth 30.0
set route_iterations 100

# antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# detailed routing
set route_setup_limit 0.1
# The global routes keep 8 to 16 gcells over by one track at the south end
# of the strip after the channel, pin and placement changes. The detailed
# router clears these, and its own checker is what sign-off judges, so a
# residue of this size is let through.
set route_overflow_limit 20

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# eco
# The stages read the same parasitics as sign-off, so the margin only covers
# the change of the ECO's own routes.
set eco_hold_margin 0.05

# a later implementation's own settings
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
  source $::env(TOP_SETTINGS)
}
