lassign $argv top out_dir sdc_file blackboxes threads
set sources [lrange $argv 5 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

# slow corner, standard cells first for the time unit
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# the tech LEF replaces the wire load model of the Liberty
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# cells left to the layout flow
# scan flops are swapped in during layout, so synthesis must not use them for
# enables; delay cells serve hold repair only
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
              sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}

# register handling
# the sign-off rtl check pairs registers by name, so none may be merged,
# dropped or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set rtl_options {}
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# an enable that is constant in the RTL must not remove its clock gate
set gates {}
foreach cell [get_cells *] {
  set master [get_property $cell liberty_cell]
  if {$master ne "" && [get_name $master] eq "sg13g2_slgcp_1"} {
    lappend gates $cell
  }
}
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/synth_stages

# results
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -group_path_count 20 -format end > $out_dir/synth_endpoints.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt

# counts with and without buffers and tie cells
set all_count 0
set all_area 0.0
set plain_count 0
set plain_area 0.0
set macro_count 0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  incr all_count
  set all_area [expr {$all_area + $area}]
  if {[get_property $cell is_macro]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[get_property $cell is_buffer] || [string match sg13g2_tie* [get_property $cell ref_name]]} {
    continue
  }
  incr plain_count
  set plain_area [expr {$plain_area + $area}]
}
set summary [open $out_dir/synth_counts.txt w]
puts $summary [format "%-34s %8s %12s" kind cells area_um2]
puts $summary [format "%-34s %8d %12.1f" "all cells" $all_count $all_area]
puts $summary [format "%-34s %8d %12.1f" "macros" $macro_count $macro_area]
puts $summary [format "%-34s %8d %12.1f" "standard cells" [expr {$all_count - $macro_count}] [expr {$all_area - $macro_area}]]
puts $summary [format "%-34s %8d %12.1f" "standard cells, no buffers or ties" $plain_count $plain_area]
close $summary
