# The channels between the lanes carry the map cache ports and every wire
# between a west lane and the spine, and the lanes on both sides close
# Metal1 to Metal5, so the channels keep most of their tracks. The spine is
# cut further, to leave room for the cell pins in detailed routing, except
# at the mouth of the west channel, where the map cache wires spread out.
proc set_route_adjustments {} {
  set block [ord::get_db_block]
  set lane_width [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] dx]]
  set die [$block getDieArea]
  set spine [list [expr {$lane_width + $::channel_mouth}] 0 \
    [expr {[ord::dbu_to_microns [$die dx]] - $lane_width}] [ord::dbu_to_microns [$die dy]]]
  set_routing_layers -signal Metal2-TopMetal1
  foreach {layer channel} $::channel_adjustments {same target} $::spine_adjustments {
    set_global_routing_layer_adjustment $layer $channel
    set_global_routing_region_adjustment $spine -layer $layer -adjustment [expr {$target - $channel}]
  }
}

# global routes, and the overflow that is left
proc route_globally {name} {
  set_route_adjustments
  tee -variable log [list global_route -congestion_report_file $::top_build/reports/${name}_congestion.rpt \
    -allow_congestion -congestion_iterations $::route_iterations -verbose]
  write_guides $::top_build/$name.guide
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "global_route printed no congestion total"
  }
  return $overflow
}
