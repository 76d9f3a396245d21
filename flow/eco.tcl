source flow/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# PARASITICS
# The routed wires, not the global route's estimate. Hold repair at the route
# stage aims 10 ps clear on the estimate, and a few port paths end within a
# few ps of zero once routed (scan_in[2] at -1.6 ps in sign-off's shift FF
# run of dpin), so the repair is made again on the extracted layout.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef

# REPAIR
# Cells that were there before the repair are locked while the placement is
# legalized, so that only new and resized cells move.
set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  set before($inst) 1
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# REROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $out_dir/eco_drc.rpt -verbose 0
filler_placement $filler_masters
global_connect
check_placement

save_stage -netlist

set faults 0
if {[file exists $out_dir/eco_drc.rpt]} {
  set handle [open $out_dir/eco_drc.rpt]
  set faults [regexp -all {violation type:} [read $handle]]
  close $handle
}
if {$faults > 0} {
  error "$faults router faults left, see $out_dir/eco_drc.rpt"
}

# REPORTS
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

flow_hook after_eco
