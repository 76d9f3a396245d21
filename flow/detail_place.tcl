source flow/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_clock_layer
estimate_parasitics -placement

# CLOCK ROOT
# The mux cells of a planned root go halfway between their source ports and
# the middle of the west arm, one row above the south edge. Legalization
# below puts them on free sites there.
set block [ord::get_db_block]
if {[llength $clock_root_cells] > 0} {
  set dbu [$block getDefUnits]
  set port_x 0.0
  foreach name $clock_root_ports {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $clock_root_ports]}]
  }
  set die_w [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set arm_x [expr {($core_margin + $die_w / 2) / 2}]
  set root_x [expr {($port_x + $arm_x) / 2}]
  set root_y [expr {$core_margin + $row_height}]
  set moved 0
  foreach inst [$block getInsts] {
    foreach pattern $clock_root_cells {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation [expr {int(round($root_x * $dbu))}] [expr {int(round($root_y * $dbu))}]
        $inst setPlacementStatus PLACED
        incr moved
        break
      }
    }
  }
  puts [format "PLACE clock root: %d cells to %.2f %.2f um (ports at %.2f, west arm middle %.2f)" $moved $root_x $root_y $port_x $arm_x]
}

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
