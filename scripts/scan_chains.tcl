lassign $argv cells_path
set netlist_paths [lrange $argv 1 end]
if {$cells_path eq "" || [llength $netlist_paths] == 0} {
  error "usage: scan_chains.tcl CELLS NETLIST ..."
}

proc read_text {path} {
  if {[catch {open $path} file]} {
    error "cannot read $path"
  }
  set text [read $file]
  close $file
  return $text
}

# pins and kind of each cell model: a scan flop shifts from SCD to Q, a
# latch passes D to Q, and a cell with one input and one output passes its
# input on, inverted where its model negates it
set kinds [dict create]
foreach body [split [string map {endmodule \x01} [read_text $cells_path]] \x01] {
  if {![regexp {module\s+([^\s(]+)} $body -> name]} {
    continue
  }
  set model_inputs [lmap {line pin} [regexp -all -inline -line {^\s*input\s+(\S+)\s*;} $body] {set pin}]
  set model_outputs [lmap {line pin} [regexp -all -inline -line {^\s*output\s+(\S+)\s*;} $body] {set pin}]
  if {"SCD" in $model_inputs && "Q" in $model_outputs} {
    dict set kinds $name [list scan SCD Q 0]
  } elseif {"D" in $model_inputs && "Q" in $model_outputs && ("GATE" in $model_inputs || "GATE_N" in $model_inputs)} {
    dict set kinds $name [list latch D Q 0]
  } elseif {[llength $model_inputs] == 1 && [llength $model_outputs] == 1} {
    dict set kinds $name [list pass [lindex $model_inputs 0] [lindex $model_outputs 0] [string match *~* $body]]
  }
}
if {[dict size $kinds] == 0} {
  error "no cell models in $cells_path"
}

# net names as written, an escaped name with its backslash and without the
# space that ends it
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [lindex [split $text " \t\n"] 0]
  }
  return $text
}

# bits of a connection, most significant first, constants as 0 or 1
proc expand {module text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{" && [string index $text end] eq "\}"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend bits {*}[expand $module $part]
    }
    return $bits
  }
  if {[regexp {^(\d+)'[bB]([01xz_]+)$} $text -> width value]} {
    set value [string map {_ ""} $value]
    return [split [string range [format %0${width}s $value] end-[expr {$width - 1}] end] ""]
  }
  if {[string index $text 0] ne "\\" && [regexp {^(\S+)\[(\d+):(\d+)\]$} $text -> name high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set bit $high} {1} {incr bit $step} {
      lappend bits "$name\[$bit\]"
      if {$bit == $low} {
        break
      }
    }
    return $bits
  }
  set name [net_name $text]
  if {[dict exists $::ranges $module $name]} {
    return [expand $module "$name\[[join [dict get $::ranges $module $name] :]\]"]
  }
  return [list $name]
}

# the modules of each netlist: ports, scan flops, and for each net the chain
# elements that load it
set ranges [dict create]
set ports [dict create]
set modules {}
foreach path $netlist_paths {
  set text [regsub -all {//[^\n]*} [read_text $path] ""]
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    while {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {}
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> module]} {
      lappend modules $module
      dict set ranges $module {}
      dict set ports $module {}
      set loads($module) [dict create]
      set flops($module) {}
      set outputs($module) [dict create]
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction high low names]} {
      foreach name [split $names ,] {
        set name [net_name $name]
        if {$high ne ""} {
          dict set ranges $module $name [list $high $low]
        }
        if {$direction ne "wire"} {
          dict set ports $module $name $direction
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(~?)\s*([^\s~].*)$} $statement -> target invert source]} {
      set target [expand $module $target]
      set source [expand $module $source]
      if {[llength $target] == 1 && [llength $source] == 1} {
        set inst "assign [lindex $target 0]"
        dict lappend loads($module) [lindex $source 0] [list pass $inst]
        dict set outputs($module) $inst [list [lindex $target 0] [expr {$invert eq "~"}]]
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> type inst connections]} {
      continue
    }
    set inst [net_name $inst]
    set pins [dict create]
    foreach {all pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
      if {[string trim $expression] ne ""} {
        dict set pins $pin $expression
      }
    }
    if {[dict exists $kinds $type]} {
      lassign [dict get $kinds $type] kind input output invert
      if {$kind eq "scan"} {
        lappend flops($module) $inst
      }
      if {[dict exists $pins $input]} {
        dict lappend loads($module) [net_name [dict get $pins $input]] [list $kind $inst]
      }
      if {[dict exists $pins $output]} {
        dict set outputs($module) $inst [list [net_name [dict get $pins $output]] $invert]
      }
    } elseif {$type in $modules && [dict exists $ranges $type scan_in] && [dict exists $ranges $type scan_out]} {
      # a hardened block whose own chains have been traced
      foreach {pin kind} {scan_in block scan_out {}} {
        if {![dict exists $pins $pin]} {
          continue
        }
        lassign [dict get $ranges $type $pin] high low
        set bit $high
        foreach net [expand $module [dict get $pins $pin]] {
          if {$kind eq "block"} {
            dict lappend loads($module) $net [list block "$inst $bit"]
          } else {
            dict set outputs($module) "$inst $bit" [list $net 0]
          }
          incr bit [expr {$high >= $low ? -1 : 1}]
        }
      }
      set blocks($inst) $type
    }
  }
}
if {[llength $modules] == 0} {
  error "no module in [join $netlist_paths {, }]"
}

# chain elements behind a net, through buffers and inverters, each with the
# parity of the inverters passed
proc chain_stops {module net} {
  set stops {}
  set seen [dict create]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue head]
    lassign $head net parity
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[\d+\]$} $net] && [dict exists $::ports $module scan_out]} {
      lappend stops [list port $net $parity]
    }
    if {![dict exists $::loads($module) $net]} {
      continue
    }
    foreach load [dict get $::loads($module) $net] {
      lassign $load kind item
      if {$kind eq "pass"} {
        if {[dict exists $::outputs($module) $item]} {
          lassign [dict get $::outputs($module) $item] next invert
          lappend queue [list $next [expr {$parity ^ $invert}]]
        }
      } else {
        lappend stops [list $kind $item $parity]
      }
    }
  }
  return $stops
}

proc describe {stop} {
  lassign $stop kind item
  switch $kind {
    port { return "port $item" }
    block { return "[lindex $item 0]/scan_in\[[lindex $item 1]\]" }
    scan { return "flop [string trimleft $item \\]" }
    default { return "$kind [string trimleft $item \\]" }
  }
}

foreach module $modules {
  if {![dict exists $ranges $module scan_in] || ![dict exists $ranges $module scan_out]} {
    puts "trace $module fails: no scan_in or scan_out bus"
    continue
  }
  lassign [dict get $ranges $module scan_in] high low
  set on_chain [dict create]
  for {set chain [expr {min($high, $low)}]} {$chain <= max($high, $low)} {incr chain} {
    set net "scan_in\[$chain\]"
    set target "scan_out\[$chain\]"
    set length 0
    set parity 0
    set through {}
    set visited [dict create]
    set problem ""
    while {1} {
      set stops [chain_stops $module $net]
      if {[llength $stops] == 0} {
        set problem "ends after $length flops, at net $net"
        break
      }
      if {[llength $stops] > 1} {
        set problem "splits after $length flops, into [join [lmap stop [lrange $stops 0 3] {describe $stop}] {, }]"
        break
      }
      lassign [lindex $stops 0] kind item invert
      set parity [expr {$parity ^ $invert}]
      if {$kind eq "port"} {
        if {$item ne $target} {
          set problem "reaches $item after $length flops"
        }
        break
      }
      if {[dict exists $visited $item] || [dict exists $on_chain $item]} {
        set problem "reaches [describe [lindex $stops 0]] a second time after $length flops"
        break
      }
      dict set visited $item 1
      if {$kind eq "block"} {
        lassign $item inst bit
        set key "$blocks($inst) $bit"
        if {![info exists traced($key)]} {
          set problem "passes into $inst/scan_in\[$bit\], whose chain is not traced"
          break
        }
        lassign $traced($key) block_length block_parity
        incr length $block_length
        set parity [expr {$parity ^ $block_parity}]
        lappend through "$inst/scan_in\[$bit\]"
      } elseif {$kind eq "scan"} {
        incr length
        dict set on_chain $item [list $chain $length]
      }
      if {![dict exists $outputs($module) $item]} {
        set problem "ends after $length flops, at [describe [lindex $stops 0]] with no output net"
        break
      }
      set net [lindex [dict get $outputs($module) $item] 0]
    }
    if {$problem ne ""} {
      puts "trace $module chain $chain fails: scan_in\[$chain\] $problem"
      continue
    }
    set traced([list $module $chain]) [list $length $parity]
    puts "trace $module chain $chain length $length inverted $parity[expr {[llength $through] ? " through [join $through {, }]" : ""}]"
  }

  # scan flops off the chains, and spare flops on them
  set spares 0
  set off {}
  foreach flop $flops($module) {
    set spare [string match {spare_*} [string trimleft $flop \\]]
    if {[dict exists $on_chain $flop]} {
      if {$spare} {
        lassign [dict get $on_chain $flop] chain place
        puts "trace $module spare [string trimleft $flop \\] on chain $chain as flop $place"
      }
    } elseif {$spare} {
      incr spares
    } else {
      lappend off [string trimleft $flop \\]
    }
  }
  puts "trace $module flops [llength $flops($module)] on chains [dict size $on_chain] spares off $spares others off [llength $off][expr {[llength $off] ? ", such as [join [lrange $off 0 2] {, }]" : ""}]"
}
