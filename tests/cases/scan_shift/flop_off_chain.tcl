set source_odb $::env(CASE_ODB)
set out_dir $::env(CASE_OUT)

read_db $source_odb
set block [ord::get_db_block]

# scan input pin of the flop after the given net, through buffers
proc next_scan_input {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      break
    }
    set net [[$buffer findITerm X] getNet]
  }
  error "no scan flop after net [$net getName]"
}

# the 200th flop of chain 0 is bypassed: the 201st takes its scan data
set scan_input [next_scan_input [[$block findBTerm {scan_in[0]}] getNet]]
for {set position 1} {$position < 200} {incr position} {
  set scan_input [next_scan_input [[[$scan_input getInst] findITerm Q] getNet]]
}
set skipped [$scan_input getInst]
set after [next_scan_input [[$skipped findITerm Q] getNet]]
set skipped_data [$scan_input getNet]
$after disconnect
$after connect $skipped_data
puts "[$skipped getName] off chain 0, [[$after getInst] getName] takes its scan data"

write_db $out_dir/lane_flop_off_chain.odb
write_def $out_dir/lane_flop_off_chain.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $out_dir/lane_flop_off_chain.v

# the bypassed flop's scan data left open, so that the chain no longer splits
$scan_input disconnect
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $out_dir/lane_flop_dropped.v
