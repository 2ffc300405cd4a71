source flow/top/open.tcl
source flow/top/clocks.tcl
source flow/top/routing.tcl
open_top_built 10_global_route

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [$diode_master getWidth]

# The lane abstract states no antenna values, so the router cannot see the
# gate area behind a lane input, nor count a lane output as a driver. Each
# lane input and each gate that a lane drives gets a diode beside it.
proc add_diode {net x y} {
  set name antenna_lane_$::diode_count
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diode_count
}

set diode_count 0
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  set box [$inst getBBox]
  set west_side [expr {[$box xMin] == 0}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {$west_side ? [$box xMax] : [$box xMin] - $diode_width}]
      add_diode $net $x [$pin yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && ![$cell isBlock]} {
          add_diode $net {*}[$cell getLocation]
        }
      }
    }
  }
}
puts "antenna: $diode_count diodes at the lane pins and the gates behind them"

global_connect
detailed_placement
check_placement

# routes again with the diodes in place, then the top's own antenna repair,
# whose diodes join the routes incrementally
set overflow [route_globally 11_antenna]
set found [check_antennas]
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
write_guides $top_build/11_antenna.guide
global_connect
set violations [check_antennas -report_file $top_build/reports/antenna_check.rpt]
estimate_parasitics -global_routing

set report [open $top_build/reports/antenna.rpt w]
puts $report "overflow $overflow"
puts $report "antenna: $diode_count diodes at the lanes, $found nets over the ratio before repair and $violations after"
puts $report [report_slack "global routes with the diodes"]
close $report

write_db $top_build/11_antenna.odb
