set level $::env(CHECK_LEVEL)
set odb_path $::env(CHECK_ODB)
set data $::env(CHECK_DATA)
set pattern $::env(CHECK_HOLD_PATTERN)
set limit $::env(CHECK_HOLD_LIMIT)

if {![file readable $odb_path]} {
  error "hold area check of $level: cannot read $odb_path"
}
read_db $odb_path
set block [ord::get_db_block]

# register clock nets, to tell a built tree from none
set clock_loads [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    dict incr clock_loads [[$clock_pin getNet] getName]
  }
}
set widest [tcl::mathfunc::max 0 {*}[dict values $clock_loads]]
if {$data eq "final" && $widest > 32} {
  error "hold area check of $level: a register clock net has $widest loads, so no tree and no hold repair is in $odb_path"
}

# synthesis bars the delay cells, so every delay cell counts as hold repair,
# as does every cell named as hold repair names its buffers; the spare cells
# (spare_*) count in the cell area only
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match spare_* [$inst getName]]
      && ([string match $pattern [$inst getName]] || [string match sg13g2_dlygate* [$master getName]])} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area == 0} {
  error "hold area check of $level: $odb_path holds no standard cell"
}
set share [expr {100.0 * $hold_area / $cell_area}]
set text [format "%s: %d hold cells, %.0f um2 of %.0f um2 of standard cells, %.2f%% (limit %.1f%%)" \
  $level $hold_count $hold_area $cell_area $share $limit]
if {[dict size $hold_masters] > 0} {
  append text ", [join [lmap {name count} $hold_masters {format {%s x%d} $name $count}] {, }]"
}
if {$data eq "placed"} {
  append text ", placed data before hold repair"
}
if {$share >= $limit} {
  error "FAIL  $text"
}
puts "PASS  $text"
