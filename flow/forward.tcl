source flow/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_clock_layer

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The balance is judged on the functional clocks alone, at nominal delay,
# with the slow corner the only one loaded: with two corners in one session
# a generated clock's latency mixes them.
set_case_analysis 0 [get_ports scan_mode]
unset_timing_derate

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NETLIST WALKS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Port registers are the registers that capture from the interface's inputs
# or launch to its outputs, found from the timed paths as the own clock check
# finds them. Each path is read with one start or end.
proc register_of {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    return ""
  }
  return $inst
}

proc port_registers {inputs outputs} {
  set found {}
  if {[llength $inputs] > 0} {
    foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set inst [register_of [$path_end pin]]
      if {$inst ne ""} {
        dict set found [$inst getName] $inst
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach path_end [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set inst [register_of [lindex [[$path_end path] pins] 0]]
      if {$inst ne ""} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return $found
}

# The chain of clock nets from a register up to the scan mux, and whether a
# clock gate stands in it. Only the nets above the last gate carry the
# free-running clock.
proc clock_chain {inst root_inst} {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    lappend chain $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "forward: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    if {[$cell getName] eq $root_inst} {
      return $chain
    }
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set chain {}
      set net [[$cell findITerm CLK] getNet]
    } else {
      error "forward: unexpected $master [$cell getName] in the clock of [$inst getName]"
    }
  }
}

# Tree nets between the scan mux and the port registers that carry the
# free-running clock, so that no gate can stop the forwarded clock.
proc tree_nets {registers root_inst} {
  set tappable {}
  dict for {name inst} $registers {
    foreach net [clock_chain $inst $root_inst] {
      dict set tappable [$net getName] $net
    }
  }
  return $tappable
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        set matched 1
      }
    }
    if {!$matched} {
      error "forward: no port matches $pattern"
    }
  }
  return $names
}

# ARRIVALS
proc pin_arrival {name} {
  set pin [get_pins $name]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc port_arrival {port clock} {
  with_output_to_variable report [list report_arrival [get_ports $port]]
  set head "($clock ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "forward: no rising arrival of $clock at $port"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach name [dict keys $registers] {
    set sum [expr {$sum + [pin_arrival $name/CLK]}]
  }
  expr {$sum / [dict size $registers]}
}

proc balance {port registers} {
  estimate_parasitics -placement
  expr {[port_arrival $port $port] - [mean_arrival $registers]}
}

# BALANCE
set report [open $out_dir/forward.txt w]
foreach {port inputs outputs root_inst} $forwarded_clocks {
  # Port buffering put a buffer between the wrapper's buffer and the pin.
  # It is taken out, so the wrapper's buffer drives the pin alone.
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer [[net_driver $port_net] getInst]
  while {![string match $forward_buffer_name [$buffer getName]]} {
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "forward: [$buffer getName] drives $port, and no wrapper buffer is behind it"
    }
    set inner_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    set buffer [[net_driver $inner_net] getInst]
    [$buffer findITerm Y] disconnect
    if {[llength [$inner_net getITerms]] == 0} {
      odb::dbNet_destroy $inner_net
    }
    [$buffer findITerm Y] connect $port_net
  }
  set input [$buffer findITerm A]
  ports_matching [concat $inputs $outputs]
  set registers [port_registers $inputs $outputs]
  if {[dict size $registers] == 0} {
    error "forward: no port registers found for $port"
  }
  set before [balance $port $registers]
  puts $report [format "%s port_registers %d tree_builder_difference_ps %.1f" $port [dict size $registers] $before]

  # The buffer stands at the pin, so its output wire is short and the tap
  # wire runs from the tree to it.
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $dbu, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Each tree net is tried with the buffer's present cell, then the nets
  # nearest the mean with every cell in the list, because a net that is
  # late by some ps can be met by a faster cell.
  set tried {}
  dict for {name net} [tree_nets $registers $root_inst] {
    $input disconnect
    $input connect $net
    set difference [balance $port $registers]
    puts $report [format "%s try net %s buffer %s difference_ps %.1f" $port $name [[$buffer getMaster] getName] $difference]
    lappend tried [list $net $difference]
  }
  set first_master [[$buffer getMaster] getName]
  set best ""
  set best_master $first_master
  set candidates 4
  foreach candidate [lrange [lsort -command {apply {{a b} {
    expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : (abs([lindex $a 1]) > abs([lindex $b 1]) ? 1 : 0)}
  }}} $tried] 0 [expr {$candidates - 1}]] {
    lassign $candidate net difference
    if {$best eq "" || abs($difference) < abs([lindex $best 1])} {
      set best [list $net $difference]
      set best_master $first_master
    }
    $input disconnect
    $input connect $net
    foreach master $forward_buffers {
      $buffer swapMaster [$db findMaster $master]
      set difference [balance $port $registers]
      puts $report [format "%s try net %s buffer %s difference_ps %.1f" $port [$net getName] $master $difference]
      if {abs($difference) < abs([lindex $best 1])} {
        set best [list $net $difference]
        set best_master $master
      }
    }
    $buffer swapMaster [$db findMaster $first_master]
  }
  $input disconnect
  $input connect [lindex $best 0]
  $buffer swapMaster [$db findMaster $best_master]
  set forward_tap($port) [$buffer getName]
  puts $report [format "%s tap %s buffer %s difference_ps %.1f" $port [[lindex $best 0] getName] $best_master [lindex $best 1]]
}

# The buffers are legalized, and the balance read again on the legal placement.
detailed_placement
check_placement
foreach {port inputs outputs root_inst} $forwarded_clocks {
  set registers [port_registers $inputs $outputs]

  # The tap must lie on the free-running part of the tree.
  set tap_net [[[$block findInst $forward_tap($port)] findITerm A] getNet]
  set on_tree 0
  dict for {name inst} $registers {
    if {$tap_net in [clock_chain $inst $root_inst]} {
      set on_tree 1
      break
    }
  }
  if {!$on_tree} {
    error "forward: the tap of $port, [$tap_net getName], is not a free-running net of its port registers' tree"
  }
  set difference [balance $port $registers]
  puts $report [format "%s placed port_registers %d mean_ps %.1f difference_ps %.1f" $port [dict size $registers] \
    [mean_arrival $registers] $difference]
  if {abs($difference) > $forward_window} {
    close $report
    error "forward: $port lies [format %.1f $difference] ps from its port registers, over the $forward_window ps aim"
  }
}
close $report

save_stage -netlist
