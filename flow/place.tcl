source flow/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_clock_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max

flow_hook after_global_place

save_stage
