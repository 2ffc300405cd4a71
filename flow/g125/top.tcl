# floorplan
# release 1.2's outline, kept so that the grade drops in
set fixed_die_width 2099.04

# Counters whose increment follows a port within the cycle are fenced beside
# the port's logic. The register file's read mux otherwise pulls them north,
# 2 mm away, and that wire cost the completion count about 0.7 ns.
set fences {
  err_cpl_fence {960 330 1040 390} {u_event_counters.err_cpl}
  moves_issued_fence {860 450 940 510} {u_event_counters.moves_issued}
}

# clock tree
# Each staging SRAM leads the register mean by 0.30 ns. The reads had
# 0.50 ns at the first placed run with ideal clocks, and the lead is the
# largest that keeps the earliest SRAM pin 0.45 ns ahead of the mean with
# 0.15 ns left for the lanes' latest registers (the plan, section Release 1.4).
set sram_leads {
  u_stage_src 0.30
  u_stage_lba 0.30
  u_stage_dst 0.30
}
