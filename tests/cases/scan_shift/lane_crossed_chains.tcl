set source_odb $::env(CASE_ODB)
set out_dir $::env(CASE_OUT)

read_db $source_odb
set block [ord::get_db_block]

proc flop_at {port position} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set step 1} {1} {incr step} {
    set found ""
    set buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set found $inst
      } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
    if {$found eq "" && $buffer ne ""} {
      set net [[$buffer findITerm X] getNet]
      incr step -1
      continue
    }
    if {$found eq ""} {
      error "chain from $port ends after $step flops"
    }
    if {$step == $position} {
      return $found
    }
    set net [[$found findITerm Q] getNet]
  }
}

# the 100th flop of chain 0 and the 700th of chain 1 swap scan data
set first [[flop_at {scan_in[0]} 100] findITerm SCD]
set second [[flop_at {scan_in[1]} 700] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_verilog $out_dir/lane_crossed_chains.v
