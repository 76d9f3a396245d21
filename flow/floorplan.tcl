source flow/setup.tcl

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# SIZE FROM THE NETLIST
set std_area   0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set l_area [expr {($std_area + $macro_area) / $start_utilization}]

# The core is the die less a margin, and the notch is the die's north-east
# quarter. Find the height at which the core's L has the area above.
proc l_core_area {height} {
  set width [expr {$::aspect_ratio * $height}]
  set m $::core_margin
  return [expr {($width - 2*$m) * ($height - 2*$m) - ($width/2 - $m) * ($height/2 - $m)}]
}
set low 10.0
set high 1000.0
while {$high - $low > 0.001} {
  set mid [expr {($low + $high) / 2}]
  if {[l_core_area $mid] < $l_area} { set low $mid } else { set high $mid }
}
set die_h [expr {2 * $row_height * ceil($high / (2 * $row_height))}]
set die_w [expr {2 * $site_width * ceil($aspect_ratio * $die_h / (2 * $site_width))}]
set half_w [expr {$die_w / 2}]
set half_h [expr {$die_h / 2}]
set l_core [expr {($die_w - 2*$core_margin) * ($die_h - 2*$core_margin) - ($half_w - $core_margin) * ($half_h - $core_margin)}]

set size_report [list \
  [format "standard cell area   %10.1f um2" $std_area] \
  [format "macro area           %10.1f um2  (%d macros)" $macro_area [llength $macros]] \
  [format "start utilization    %10.2f" $start_utilization] \
  [format "L area needed        %10.1f um2  = (%.1f + %.1f) / %.2f" $l_area $std_area $macro_area $start_utilization] \
  [format "bounding box         %10.3f x %.3f um  (aspect %.3f)" $die_w $die_h [expr {$die_w / $die_h}]] \
  [format "notch                x > %.3f, y > %.3f um" $half_w $half_h] \
  [format "L core area          %10.1f um2" $l_core] \
  [format "start utilization    %10.3f  of the L core" [expr {($std_area + $macro_area) / $l_core}]]]
foreach line $size_report { puts "SIZE $line" }
set handle [open $out_dir/size.txt w]
puts $handle [join $size_report "\n"]
close $handle

# DIE, ROWS AND TRACKS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# NOTCH
# Rows in the notch are cut back to its west face, and every layer is
# obstructed there, because the router's transport layer owns that quarter.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [um $half_h] && [$box xMax] > [um $half_w]} {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    set sites [expr {([um $half_w] - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

set notch [list [um $half_w] [um $half_h] [um $die_w] [um $die_h]]
odb::dbBlockage_create $block {*}$notch
# The obstructions start a little inside the notch, so that the supply rails
# of the rows along its faces keep their vias.
set notch_wires [list [um [expr {$half_w + $notch_clearance}]] [um [expr {$half_h + $notch_clearance}]] [um $die_w] [um $die_h]]
set tech [ord::get_db_tech]
foreach level {1 2 3 4 5 6 7 8 9} {
  odb::dbObstruction_create $block [$tech findLayer M$level] {*}$notch_wires
}

# PINS
# Display lanes on the west edge with lane 0 southmost, transport lane 0 on the
# notch's west face, lane 1 and credits on its south face, and the rest south.
# The lane FIFO and distributor get no region: the transport pins on both
# notch faces pull them to the inner corner of the L.
proc place_port {name layer x y side} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set half [expr {[$tech_layer getWidth] / 2}]
  set depth [um $::pin_depth]
  set x [um $x]
  set y [um $y]
  switch $side {
    west  { set box [list $x [expr {$y - $half}] [expr {$x + $depth}] [expr {$y + $half}]] }
    east  { set box [list [expr {$x - $depth}] [expr {$y - $half}] $x [expr {$y + $half}]] }
    south { set box [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $depth}]] }
    north { set box [list [expr {$x - $half}] [expr {$y - $depth}] [expr {$x + $half}] $y] }
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $tech_layer {*}$box
  $pin setPlacementStatus FIRM
}

# Spreads a list of ports evenly between two points of one edge, on the
# tracks that M4 and M5 share in pitch and offset.
proc place_port_row {ports layer side fixed from to} {
  set count [llength $ports]
  if {$count == 0} { return }
  set pitch [expr {($to - $from) / double($count)}]
  set offset $::pin_track_offset
  set index 0
  foreach port $ports {
    set along [expr {$offset + [snap [expr {$from + ($index + 0.5) * $pitch - $offset}] $::pin_track_pitch]}]
    if {$side eq "west" || $side eq "east"} {
      place_port $port $layer $fixed $along $side
    } else {
      place_port $port $layer $along $fixed $side
    }
    incr index
  }
}

proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set west_ports {}
foreach lane {0 1 2 3} {
  set west_ports [concat $west_ports [bus_bits dp_lane${lane}_data*] dp_lane${lane}_ctrl dp_lane${lane}_valid]
  if {$lane == 1} {
    lappend west_ports dp_ls_clk
  }
}
place_port_row $west_ports $pin_layer_vertical_edge west 0 [expr {0.20 * $die_h}] [expr {0.96 * $die_h}]

set notch_west_ports [concat [bus_bits tl_lane0_data*] tl_lane0_valid tl_lane0_ready]
place_port_row $notch_west_ports $pin_layer_vertical_edge east $half_w [expr {$half_h + 1.0}] [expr {$die_h - 1.0}]

set notch_south_ports [concat tl_tp_clk tl_credit_valid [bus_bits tl_credit_path*] [bus_bits tl_credit_count*] \
                              tl_lane1_ready tl_lane1_valid [bus_bits tl_lane1_data*]]
place_port_row $notch_south_ports $pin_layer_horizontal_edge north $half_h [expr {$half_w + 1.0}] [expr {$die_w - 1.0}]

set south_ports [concat ls_clk_uhbr20 ls_clk_uhbr10 ls_rst_n \
                        scan_mode scan_en scan_clk [bus_bits scan_in*] [bus_bits scan_out*] \
                        hclk hresetn ahb_hsel ahb_hwrite ahb_hready [bus_bits ahb_htrans*] [bus_bits ahb_hsize*] \
                        [bus_bits ahb_haddr*] [bus_bits ahb_hwdata*] [bus_bits ahb_hrdata*] \
                        ahb_hreadyout ahb_hresp ahb_irq \
                        core_clk core_rst_n tp_rst_n tp_clk_gen3 tp_clk_gen4]
place_port_row $south_ports $pin_layer_horizontal_edge south 0 [expr {0.04 * $die_w}] [expr {0.80 * $die_w}]

set placed_ports [concat $west_ports $notch_west_ports $notch_south_ports $south_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    error "port [$bterm getName] has no side"
  }
}

# MACRO COLUMNS
# One column for each queue, the stream queues by name and the SDP queue last.
# Each queue's two macros are found by master and paired by their parent path.
proc queue_of {inst} {
  regsub {\.[^.]*\.[^.]*$} [$inst getName] {} parent
  return $parent
}
set stream_queues {}
set sdp_queues {}
foreach inst $macros {
  set queue [queue_of $inst]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    dict lappend sdp_queues $queue $inst
  } else {
    dict lappend stream_queues $queue $inst
  }
}
set columns {}
foreach queue [lsort -dictionary [dict keys $stream_queues]] {
  lappend columns $queue [lsort [dict get $stream_queues $queue]]
}
foreach queue [dict keys $sdp_queues] {
  lappend columns $queue [lsort [dict get $sdp_queues $queue]]
}
puts "FLOORPLAN [expr {[llength $columns] / 2}] macro columns"

# Channel widths come from the area of each column's own logic; the rest of
# the west arm is shared out in the same proportion. A channel along the
# notch's west face stays free of macros for transport lane 0.
lassign $macro_halo halo_w halo_s halo_e halo_n
set column_count [expr {[llength $columns] / 2}]
set macro_width [expr {[[[lindex [lindex $columns 1] 0] getMaster] getWidth] / double($dbu)}]
set arm_width [expr {$half_w - $core_margin - $notch_face_channel}]
set free_width [expr {$arm_width - $column_count * ($macro_width + $halo_w + $halo_e)}]

set column_height [expr {2 * 33.6 + 0.54}]
set needs {}
foreach {queue insts} $columns {
  set unit [lindex [split [string map {\\ {}} $queue] .] 0]
  set units [list $unit]
  if {[dict exists $channel_extra_units $unit]} {
    set units [concat $units [dict get $channel_extra_units $unit]]
  }
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $units {
      if {[string first "$prefix." $name] == 0} {
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        break
      }
    }
  }
  set need [expr {max($channel_width_min, $area / ($channel_utilization * $column_height))}]
  puts [format "FLOORPLAN column %-32s units %-28s logic %8.1f um2, channel needs %6.2f um" $queue $units $area $need]
  lappend needs $need
}
set need_total [expr [join $needs +]]
if {$need_total > $free_width} {
  puts [format "FLOORPLAN channels need %.2f um, the arm leaves %.2f um" $need_total $free_width]
}

set x $core_margin
set top_y [expr {floor(($die_h - $core_margin - $halo_n) / $row_height) * $row_height}]
set index 0
foreach {queue insts} $columns {
  set channel [expr {[lindex $needs $index] * $free_width / $need_total}]
  set x [expr {$x + $channel + $halo_w}]
  set macro_x [expr {ceil($x / $macro_x_grid) * $macro_x_grid}]
  set y $top_y
  foreach inst [lreverse $insts] {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$y - $height}]
    set macro_y [expr {floor($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation R0
    $inst setPlacementStatus FIRM
    set y [expr {$macro_y - 0.54}]
    puts [format "FLOORPLAN macro %-44s at %7.3f %7.3f R0, channel %.2f um" [$inst getName] $macro_x $macro_y $channel]
  }
  if {$y + 0.54 - $halo_s < $core_margin} {
    error [format "column %s leaves the core at %.2f um" $queue [expr {$y + 0.54}]]
  }
  puts [format "FLOORPLAN column %s from %.2f down to %.2f um" $queue $top_y [expr {$y + 0.54}]]
  set x [expr {$macro_x + $macro_width + $halo_e}]
  incr index
}

# Halos are hard placement blockages, so nothing is placed against the pins.
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [um $halo_w]}] [expr {[$box yMin] - [um $halo_s]}] \
    [expr {[$box xMax] + [um $halo_e]}] [expr {[$box yMax] + [um $halo_n]}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Short rows beside the macros get no taps from tapcell: give every row
# segment that lacks one a tap at each end.
set tap [[ord::get_db] findMaster $tap_master]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set tap_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    set inst [odb::dbInst_create $block $tap "TAP_SHORT_[incr tap_count]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
  }
}
puts "FLOORPLAN $tap_count taps added to short rows"

flow_hook after_floorplan

save_stage
