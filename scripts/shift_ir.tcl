set platform $::env(PLATFORM_DIR)
set out_dir  $::env(IR_OUT)
set supply   $::env(IR_SUPPLY)
set result   [open $out_dir/grid.txt w]

# LIBRARIES AT TT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# The Liberty views set the units in which the layer resistances below are
# read (kohm and um). Without them the values are taken as ohm.
foreach vt {RVT LVT SLVT} {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    set views [lsort -decreasing [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_TT_nldm_*.lib*]]
    if {[llength $views] == 0} {
      error "no $kind $vt library at TT"
    }
    read_liberty [lindex $views 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(IR_DEF)
set block [ord::get_db_block]
puts $result "UNITS [$block getDefUnits]"

# RESISTANCES
# The technology LEF gives no layer a resistance. M1 to M7 and the vias come
# from the kit's own layer file, M8 and M9 from its extraction rules.
source $platform/setRC.tcl
set handle [open $out_dir/resistance.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line layer resistance
  set_layer_rc -layer $layer -resistance $resistance
  puts $result "RESISTANCE $layer $resistance"
}
close $handle

# INSTANCE POWER
set handle [open $::env(IR_POWER)]
set rows [split [string trimright [read $handle] "\n"] "\n"]
close $handle
array set listed {}
foreach row $rows {
  lassign [split $row "\t"] name cell watts
  set listed($name) [list $cell $watts]
}

# The network names a pin only where it draws current, so every instance is
# given at least 1 fW here. The solver takes its power from the table, never
# from the network.
set marker 1e-15
set given 0
set physical 0
set missing {}
set physical_list [open $out_dir/physical.txt w]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }

  # The layout escapes the brackets of bus names, the power file does not.
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set master [[$inst getMaster] getName]
  if {[info exists listed($plain)]} {
    lassign $listed($plain) cell watts
    if {$cell ne $master} {
      error "power file gives $plain as $cell, the layout as $master"
    }
    set_pdnsim_inst_power -inst $name -power [expr {max($watts, $marker)}]
    unset listed($plain)
    incr given
    continue
  }

  # Fillers, decaps and taps have supply pins alone and draw nothing.
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals > 0} {
    lappend missing $name
    continue
  }
  set_pdnsim_inst_power -inst $name -power $marker
  puts $physical_list $plain
  incr physical
}
close $physical_list
if {[llength $missing] > 0} {
  puts $result "MISSING [llength $missing] [lrange $missing 0 9]"
  close $result
  error "[llength $missing] placed cells with signal pins have no row in the power file, first [lindex $missing 0]"
}
if {[array size listed] > 0} {
  set names [lsort [array names listed]]
  puts $result "UNPLACED [llength $names] [lrange $names 0 9]"
  close $result
  error "[llength $names] rows of the power file name no placed instance, first [lindex $names 0]"
}
puts $result "POWER listed $given physical_only $physical"

# FEED POINTS
# Each rail is fed over the shapes of its own block pins on their highest
# layer. A source square of the strap's width is laid every strap width along
# each shape, so that every grid node on the shape is held at the rail.
proc feed_points {net voltage path} {
  set boxes {}
  set top -1
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top} {
          set top $level
          set boxes {}
        }
        if {$level == $top} {
          lappend boxes $box
        }
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "net [$net getName] has no block pin shapes"
  }
  set dbu [[$net getBlock] getDefUnits]
  set handle [open $path w]
  set sources 0
  foreach box $boxes {
    set width  [expr {min([$box getDX], [$box getDY])}]
    set length [expr {max([$box getDX], [$box getDY])}]
    set steps  [expr {max(1, int(ceil(double($length) / $width)))}]
    set pitch  [expr {double($length) / $steps}]
    for {set step 0} {$step < $steps} {incr step} {
      set along [expr {($step + 0.5) * $pitch}]
      if {[$box getDX] < [$box getDY]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {[$box yMin] + $along}]
      } else {
        set x [expr {[$box xMin] + $along}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      puts $handle [format "%.4f, %.4f, %.4f, %s" [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [expr {double($width) / $dbu}] $voltage]
      incr sources
    }
  }
  close $handle
  set layer [[lindex $boxes 0] getTechLayer]
  return [list [$layer getName] [llength $boxes] $sources]
}

# RAILS
# The layout tool solves each rail once, since it writes the network only
# after a solve. Our own solver then takes the network and the power table.
foreach {rail voltage} [list VDD $supply VSS 0.0] {
  set net [$block findNet $rail]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    error "no supply net $rail in the layout"
  }
  lassign [feed_points $net $voltage $out_dir/$rail.vsrc] layer shapes sources
  puts $result "FEED $rail layer $layer shapes $shapes sources $sources"
  set_pdnsim_net_voltage -net $rail -voltage $voltage
  analyze_power_grid -net $rail -vsrc $out_dir/$rail.vsrc
  write_pg_spice -net $rail -vsrc $out_dir/$rail.vsrc $out_dir/$rail.network.sp
}
puts $result "DONE"
close $result
