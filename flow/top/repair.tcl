source flow/top/open.tcl
open_top 5_scan_stitch

# planned reset trees, which the repairs below leave alone
if {[info exists reset_trees]} {
  source flow/common/reset.tcl
  foreach driver $reset_trees {
    build_reset_tree $driver $reset_fanout $reset_leaf_cell $reset_upper_cell
  }
}

estimate_parasitics -placement
report_design_area

# A buffer at each port, then slew, load and fanout. scan_en is held by case
# analysis in this mode, which repair would otherwise leave with all of its
# loads.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set_opt_config -keep_port_buffers 1
}
buffer_ports
repair_design {*}$repair_design_options
repair_timing -setup -skip_pin_swap
report_design_area

global_connect
write_db $top_build/6_repair.odb
