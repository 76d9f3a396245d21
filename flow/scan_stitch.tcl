source flow/setup.tcl

set block [ord::get_db_block]

source flow/scan_domains.tcl

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [domain_of $inst] $inst
  }
}

# CHAIN COUNT BY DOMAIN
# Start from the first split and move chains to the domains with the most
# flops per chain, keeping one chain in each domain.
set chains $scan_first_split
set total 0
foreach domain [dict keys $chains] {
  if {![dict exists $flops $domain]} {
    error "domain $domain has no scan flops"
  }
  incr total [llength [dict get $flops $domain]]
}
foreach domain [dict keys $flops] {
  if {![dict exists $chains $domain]} {
    error "scan flops in an unknown domain $domain"
  }
}
for {set round 0} {$round < $scan_chain_count} {incr round} {
  set longest ""
  set shortest ""
  foreach domain [dict keys $chains] {
    set count [dict get $chains $domain]
    set length [expr {[llength [dict get $flops $domain]] / double($count)}]
    set after [expr {[llength [dict get $flops $domain]] / double($count - 1 > 0 ? $count - 1 : 1)}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
    if {$count > 1 && ($shortest eq "" || $after < $shortest_after)} {
      set shortest $domain
      set shortest_after $after
    }
  }
  if {$shortest eq "" || $shortest eq $longest || $shortest_after >= $longest_length} { break }
  dict incr chains $shortest -1
  dict incr chains $longest
}

# ORDER BY LOCATION
# Each domain is cut into vertical strips of equal flop count, one a chain,
# and each strip is walked in a serpentine of 5 um bands from south to north.
# Flops behind one clock gate are then kept together, in the order in which
# the walk meets their gate, because neighbours on one gated branch have
# little skew and need no hold buffers on their scan input.
set band [expr {5.0 * [$block getDefUnits]}]
set scan_chains {}
foreach domain [dict keys $chains] {
  set count [dict get $chains $domain]
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} [dict get $flops $domain]]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set strip [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set keyed {}
    foreach inst $strip {
      lassign [$inst getLocation] x y
      set row [expr {int($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set walk {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend walk [lindex $item 2]
    }
    set rank {}
    set grouped {}
    foreach inst $walk {
      set clock [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $rank $clock]} {
        dict set rank $clock [dict size $rank]
      }
      lappend grouped [list [dict get $rank $clock] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $grouped] {
      lappend ordered [lindex $item 1]
    }
    lappend scan_chains [list $domain $ordered]
  }
}

# A chain must not end on the first stage of a synchronizer: its last flop
# is swapped with the nearest earlier one that is not.
proc is_sync_first {inst} {
  return [regexp $::sync_first_stage [string map {\\ {}} [$inst getName]]]
}
set fixed {}
foreach chain $scan_chains {
  lassign $chain domain ordered
  set last [expr {[llength $ordered] - 1}]
  set index $last
  while {$index >= 0 && [is_sync_first [lindex $ordered $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "a $domain chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set tail [lindex $ordered $last]
    lset ordered $last [lindex $ordered $index]
    lset ordered $index $tail
  }
  lappend fixed [list $domain $ordered]
}
set scan_chains $fixed

# STITCH
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set report [open $out_dir/chains.txt w]
set index 0
foreach chain $scan_chains {
  lassign $chain domain ordered
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $index"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [net_of $inst QN]
  }

  # The RTL ties each scan output low; that tie goes.
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    set tie [driver_of $old]
    if {$tie ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous

  puts $report "chain $index domain $domain flops [llength $ordered] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $ordered {
    puts $report "  [$inst getName]"
  }
  puts [format "SCAN chain %d  %-5s %5d flops, ends on %s" $index $domain [llength $ordered] [[lindex $ordered end] getName]]
  incr index
}
close $report
if {$index != $scan_chain_count} {
  error "$index chains stitched, $scan_chain_count wanted"
}

# CONSTRAINT CHECKS
# Once the chains are stitched, every endpoint must be timed and every clock pin clocked. The forwarded
# clock outputs carry a generated clock and no output delay, so they are the
# only endpoints let through.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $out_dir/$out_name.check_setup.txt
set handle [open $out_dir/$out_name.check_setup.txt]
set findings {}
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {unconstrained endpoints} $line]} { continue }
  if {[string match "Warning:*" $line] || [lsearch -exact $forwarded_clock_ports $name] < 0} {
    lappend findings $name
  }
}
close $handle
if {[llength $findings] > 0} {
  error "constraint checks: [join $findings {; }]"
}

flow_hook after_scan_stitch

save_stage -netlist
