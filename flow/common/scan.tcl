proc input_mterms {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      lappend inputs $mterm
    }
  }
  return $inputs
}

# flops that drive an asynchronous reset through buffers or inverters, and
# the flops ahead of them, stay out of the chains
proc reset_path_flops {} {
  set flop_masters [concat [array names ::kit_scan_twin] [array get ::kit_scan_twin]]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
      lappend nets [$reset getNet]
    }
    # a hardened lane's reset pin too, or shifting its driver resets the lane's chains
    if {[[$inst getMaster] isBlock]} {
      set reset [$inst findITerm rst_n]
      if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
        lappend nets [$reset getNet]
      }
    }
  }
  set nets [lsort -unique $nets]
  set seen [dict create]
  set flops [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $flop_masters} {
        dict set flops [$inst getName] 1
        set next [[$inst findITerm D] getNet]
      } else {
        set inputs [input_mterms $master]
        if {[llength $inputs] != 1} {
          continue
        }
        set next [[$inst getITerm [lindex $inputs 0]] getNet]
      }
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return [dict keys $flops]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the twins have more pins than the plain flops, so each flop is rebuilt
# instead of having its master swapped, and until stitching its scan input
# shares the data input's net to leave no endpoint open
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set kept [reset_path_flops]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![info exists ::kit_scan_twin($master_name)] || $name in $kept} {
      continue
    }
    set twin [$db findMaster $::kit_scan_twin($master_name)]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if {$net ne "NULL" && [$mterm getSigType] ni {POWER GROUND}} {
        [$scan_inst findITerm [$mterm getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $enable_net
    [$scan_inst findITerm SCD] connect [[$scan_inst findITerm D] getNet]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "scan swap: $swapped flops replaced, [llength $kept] left out: [join $kept {, }]"
  return $swapped
}

proc scan_flops {} {
  set twins {}
  foreach {plain twin} [array get ::kit_scan_twin] {
    lappend twins $twin
  }
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
      lappend flops $inst
    }
  }
  return $flops
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# A net that feeds nothing loses its drivers, and so on back through the
# buffers and tie cells that fed them. Left in place under the port's name,
# such a net reads as a second driver of the port once written out.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    if {[llength [input_mterms [$driver getMaster]]] > 1} {
      return
    }
  }
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

# scan output off its tie cell
proc free_output_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $bterm
  }
  $bterm disconnect
  remove_dead_net $net
  return $bterm
}

# serpentine over strips, cut into equal chains
proc stitch_scan_chains {scan_inputs scan_outputs} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set count [llength $flops]
  set chains [llength $scan_inputs]
  if {$count < $chains} {
    error "no scan flops to stitch"
  }

  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  set strip [expr {max(1, int(sqrt($area / $count)))}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {($y - [$core yMin]) / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  set lengths {}
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [port_net [lindex $scan_inputs $chain]]
    foreach inst [lrange $ordered $first $last] {
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst Q]
    }
    [free_output_port [lindex $scan_outputs $chain]] connect $previous
    lappend lengths [expr {$last - $first + 1}]
    set first [expr {$last + 1}]
  }
  puts "scan stitch: $chains chains of [join $lengths {, }] flops, strips of [ord::dbu_to_microns $strip] um"
  return $lengths
}

# clock gate test enables
proc check_clock_gate_test_enables {scan_enable} {
  set enable_net [port_net $scan_enable]
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    if {[$test_enable getNet] ne $enable_net} {
      error "clock gate [$inst getName] has its test enable off $scan_enable"
    }
    incr gates
  }
  puts "clock gates: $gates, test enables on $scan_enable"
}

# trace each chain from port to port
proc check_scan_chains {scan_inputs scan_outputs} {
  set block [ord::get_db_block]
  set on_chain [dict create]
  set lengths {}
  foreach input $scan_inputs output $scan_outputs {
    set output_term [$block findBTerm $output]
    set net [[$block findBTerm $input] getNet]
    set length 0
    while {1} {
      set found {}
      set nets [list $net]
      while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[lsearch -exact [$net getBTerms] $output_term] >= 0} {
          lappend found port
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SCD"} {
            lappend found $inst
          } elseif {[llength [input_mterms [$inst getMaster]]] == 1 && [$inst findITerm SCD] eq "NULL"} {
            foreach output_iterm [$inst getITerms] {
              if {[$output_iterm isOutputSignal] && [$output_iterm getNet] ne "NULL"} {
                lappend nets [$output_iterm getNet]
              }
            }
          }
        }
      }
      if {[llength $found] != 1} {
        error "chain from $input splits or ends after $length flops"
      }
      if {$found eq "port"} {
        break
      }
      if {[dict exists $on_chain [$found getName]]} {
        error "[$found getName] lies on two chains"
      }
      dict set on_chain [$found getName] 1
      incr length
      set net [[$found findITerm Q] getNet]
    }
    lappend lengths $length
  }
  set flops [llength [scan_flops]]
  if {[dict size $on_chain] != $flops} {
    error "[dict size $on_chain] of $flops scan flops are on the chains"
  }
  puts "scan chains: [join $lengths {, }] flops, from [join $scan_inputs {, }]"
  return $lengths
}
