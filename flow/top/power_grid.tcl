source flow/top/open.tcl
open_top 2_scan_swap

connect_kit_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails reach TopMetal1 straps in the spine through via stacks, and
# TopMetal2 straps cross the whole die and carry the top's supply pins. The
# TopMetal1 straps stop at the lanes, whose own TopMetal1 holds their pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
  -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width \
  -pitch $topmetal2_pitch -offset $topmetal2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes: their TopMetal1 supply pins join the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells gc_lane
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# staging SRAMs: turned, their Metal4 supply pins run across the column and
# the TopMetal1 straps reach them through via stacks
define_pdn_grid -name staging -macro -cells $top_macros
add_pdn_connect -grid staging -layers {Metal4 TopMetal1}

pdngen
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $top_build/3_power_grid.odb
