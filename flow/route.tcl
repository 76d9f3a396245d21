source flow/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$max_routing_layer 0.25
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $out_dir/route_drc.rpt -verbose 0

# FILL AND CHECKS
filler_placement $filler_masters
global_connect
check_placement

# The layout is written before extraction, which drops the router's patches,
# and before the router's faults stop the stage.
save_stage -netlist

set faults 0
if {[file exists $out_dir/route_drc.rpt]} {
  set handle [open $out_dir/route_drc.rpt]
  set faults [regexp -all {violation type:} [read $handle]]
  close $handle
}
if {$faults > 0} {
  error "$faults router faults left, see $out_dir/route_drc.rpt"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$out_name.spef
read_spef $out_dir/$out_name.spef
set reports $out_dir/$out_name
report_checks -path_delay max -group_path_count 1 -format end > $reports.clocks.txt
report_checks -path_delay min -group_path_count 1 -format end > $reports.hold.txt
report_tns > $reports.tns.txt
report_worst_slack -max >> $reports.tns.txt
report_worst_slack -min >> $reports.tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.txt

flow_hook after_route
