source flow/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_clock_layer
estimate_parasitics -placement

# CLOCK TREE
# The router's own bound on skew, where it has one, comes from its hook.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffer \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}[flow_hook cts_options]

# TRUNKS BY DOMAIN
# The first call balances the gated branches within each tree, which only a
# call that finds them itself does. Each listed domain's trunk is then built
# again from its scan mux output on its own, so that it no longer waits for
# the other trees.
set block [ord::get_db_block]
foreach mux $clock_trunks {
  set net [[[$block findInst $mux.u_mux] findITerm Y] getNet]
  clock_tree_synthesis -clk_nets [list [$net getName]] -root_buf $cts_root_buffer -buf_list $cts_buffer \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}[flow_hook cts_options]
}

# SPARE FLOPS
# The trees have taken the spare flops as sinks, so they are held from here
# on like the rest of each cluster.
set held 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "CTS $held spare flops held"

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
