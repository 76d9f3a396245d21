source flow/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_clock_layer
estimate_parasitics -placement

# REPAIR AND LEGALIZE
# Ports are buffered after stitching, so that the scan outputs get theirs.
buffer_ports -inputs -outputs

# Sign-off wants a buffer at every port that switches, and later timing
# repair would take some of them out again, so the nets between the ports
# and their buffers are held. Clock ports and forwarded clocks are left to
# the tree stages.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $clock_ports && [$bterm getSigType] eq "SIGNAL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
# Slow corner, 5% derates from the constraints and the setup uncertainty of
# each clock; clocks are still ideal.
estimate_parasitics -placement
set reports $out_dir/$out_name
report_design_area > $reports.area.txt
report_checks -path_delay max -group_path_count 1 -format end > $reports.clocks.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.paths.txt
report_tns > $reports.tns.txt
report_worst_slack -max >> $reports.tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.txt
foreach file [list $reports.area.txt $reports.clocks.txt $reports.tns.txt] {
  set handle [open $file]
  puts [read $handle]
  close $handle
}

flow_hook after_detail_place

save_stage -netlist
