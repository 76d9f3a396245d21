source flow/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# PARASITICS
# Sign-off's own extraction, one file a corner, when a round follows a
# sign-off run; else the layout is extracted here.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# REPAIR
# Cells that were there before the repair are locked while the placement is
# legalized, so that only new and resized cells move.
set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  set before($inst) 1
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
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

flow_hook after_eco
