# Planned reset distribution: the buffers that synthesis and placement put
# on a synchronizer's output are taken out, and a tree is built by place,
# each buffer driving at most the fanout limit, with the tree's cells and
# nets kept from the repair steps.

proc reset_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lassign [reset_loads $output] more_loads more_buffers
        lappend loads {*}$more_loads
        lappend buffers {*}$more_buffers
      }
    } else {
      lappend loads $iterm
    }
  }
  list $loads $buffers
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# groups of at most fanout points, split along the longer side
proc reset_groups {points fanout} {
  set count [llength $points]
  if {$count <= $fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
  set groups_needed [expr {($count + $fanout - 1) / $fanout}]
  set split [expr {$fanout * (($groups_needed + 1) / 2)}]
  concat [reset_groups [lrange $sorted 0 [expr {$split - 1}]] $fanout] \
    [reset_groups [lrange $sorted $split end] $fanout]
}

proc build_reset_tree {driver_name fanout leaf_cell upper_cell} {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} {
    error "reset tree: no driver $driver_name"
  }
  set root [[$driver findITerm Q] getNet]
  lassign [reset_loads $root] loads buffers
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $root} {
      odb::dbNet_destroy $output
    }
  }

  set core [$block getCoreArea]
  set points [lmap iterm $loads {iterm_point $iterm}]
  set level 0
  set built 0
  set created {}
  set prefix [string map {. _ $ _ \\ {} [ _ ] _} $driver_name]_reset
  while {[llength $points] > $fanout} {
    incr level
    set master [[ord::get_db] findMaster [expr {$level == 1 ? $leaf_cell : $upper_cell}]]
    set next {}
    foreach group [reset_groups $points $fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      set name ${prefix}_${level}_$built
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm X] connect $net
      foreach point $group {
        [lindex $point 0] connect $net
      }
      lappend created $inst $net
      lappend next [iterm_point [$inst findITerm A]]
      incr built
    }
    set points $next
  }
  foreach point $points {
    [lindex $point 0] connect $root
  }
  foreach object [concat $created [list $root]] {
    $object setDoNotTouch 1
  }
  puts [format "reset tree %s: %d loads, %d buffers in %d levels, %d synthesis and placement buffers taken out" \
    $driver_name [llength $loads] $built $level [llength $buffers]]
  list [llength $loads] $built $level
}
