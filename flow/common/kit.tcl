set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set stdcell_dir $kit_dir/libs.ref/sg13g2_stdcell
set sram_dir $kit_dir/libs.ref/sg13g2_sram

# the flow platform's technology and cell views, which sign-off reads too
set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

set site_name CoreSite

# liberty file endings by corner
array set stdcell_corner {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# cells kept out of repair
set exclude_file [open $kit_dir/libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells]
set kit_dont_use [split [string trim [read $exclude_file]]]
close $exclude_file
lappend kit_dont_use sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

proc read_kit_lefs {macros} {
  read_lef $::platform_lef_dir/sg13g2_tech.lef
  read_lef $::platform_lef_dir/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::sram_dir/lef/$macro.lef
  }
}

proc read_kit_libraries {corner macros} {
  read_liberty $::stdcell_dir/lib/$::stdcell_corner($corner).lib
  foreach macro $macros {
    read_liberty $::sram_dir/lib/${macro}_$::sram_corner($corner).lib
  }
}

# several corners in one session, for repair
proc read_kit_corners {corners macros} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::stdcell_dir/lib/$::stdcell_corner($corner).lib
    foreach macro $macros {
      read_liberty -corner $corner $::sram_dir/lib/${macro}_$::sram_corner($corner).lib
    }
  }
}

# extraction rules of the flow platform, which sign-off uses too
set kit_extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Each cut's resistance as the technology LEF gives it. The placement
# estimates below set the via layers to other values, which the database
# keeps, so the extraction puts these back first, as sign-off does.
proc kit_cut_resistance {} {
  set source [open $::platform_lef_dir/sg13g2_tech.lef]
  set found [dict create]
  set layer ""
  set cut 0
  while {[gets $source line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set cut 0
    }
  }
  close $source
  if {[dict size $found] == 0} {
    error "the technology LEF gives no cut resistance"
  }
  return $found
}

# The rules hold one nominal model. Sign-off scales its capacitance by 1.12
# at the slow corner and 0.88 at the fast one, and the flow reads the same
# scaled files, so that a stage's slack is the one that sign-off reports.
array set kit_capacitance_scale {
  slow 1.12
  typ  1.0
  fast 0.88
}

# the kit's fitted values, which give Metal1 next to no capacitance
proc set_kit_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-3
  }
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# tracks follow the cells' grid, not the technology file's pitches, which
# the cell pins would miss
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc connect_kit_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# scan twin of each plain flop
array set kit_scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
