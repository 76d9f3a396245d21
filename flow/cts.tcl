source flow/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_clock_layer
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# before the flops. Their clock pins leave the tree and, once it is built,
# join the leaf net of the nearest flop or clock gate on the same clock.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set neighbours {}
    foreach sink [[$iterm getNet] getITerms] {
      set master [[$sink getInst] getMaster]
      if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^(SDFH|ICG)} [$master getName]]} {
        lappend neighbours [$sink getInst]
      }
    }
    if {[llength $neighbours] == 0} {
      error "[$inst getName]/$pin shares its clock net with no flop or clock gate"
    }
    lappend macro_clocks [list $iterm $neighbours]
    $iterm disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffer \
  -max_skew $cts_max_skew -sink_clustering_size 24 -sink_clustering_max_diameter 40

foreach item $macro_clocks {
  lassign $item iterm neighbours
  set box [[$iterm getInst] getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach flop $neighbours {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm CLK] getNet]
}

# The constraints are read again behind the tree, so that port budgets count
# from the propagated clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_clock_nets
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
set reports $out_dir/$out_name
report_clock_skew > $reports.skew.txt
report_clock_latency > $reports.latency.txt
report_checks -path_delay max -group_path_count 1 -format end > $reports.clocks.txt
report_checks -path_delay min -group_path_count 1 -format end > $reports.hold.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.paths.txt
report_tns > $reports.tns.txt
report_worst_slack -max >> $reports.tns.txt
report_worst_slack -min >> $reports.tns.txt

flow_hook after_cts

save_stage -netlist
