source flow/lane/open.tcl
read_db $lane_build/7_detail_place.odb

# the placed netlist with its scan chains, for the equivalence check
write_verilog $lane_build/placed.v
