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

# floorplan
set target_utilization 0.56
set expected_growth 1.15
set channel_limit 40.0
set macro_halo 10.0
set sram_gap 10.0
set pin_margin 20.0
set clock_pin_spacing 6.0
set middle_span 150.0
set module_parts {
  north {u_load_router u_regfile}
  middle {u_desc_merge u_packer u_swap_engine}
  south {u_move_port u_cpl_path}
}

# clock trunk
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set tap_inset 6.0

# grid
set rail_width 0.44
set topmetal1_width 3.2
set topmetal1_pitch 50.0
set topmetal1_offset 10.0
set topmetal2_width 5.0
set topmetal2_pitch 60.0
set topmetal2_offset 15.0

# placement
set place_density 0.65

# scan
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1]}
set scan_outputs {scan_out[0] scan_out[1]}
