source flow/top/open.tcl
open_top 1_floorplan

swap_scan_flops $scan_enable

# the reset synchronizers must stay plain flops
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_reset_sync_c*[./]*} [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    error "[$inst getName] of a reset synchronizer became a scan flop"
  }
}

write_db $top_build/2_scan_swap.odb
