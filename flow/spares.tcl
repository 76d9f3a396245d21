source flow/setup.tcl
source flow/scan_domains.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# CELL MASTERS BY FUNCTION
# Each gate is found by its truth table among the kit's cells of the spare
# threshold voltage, then by drive. Pins are matched in name order.
set truth {
  inverter {!A}
  buffer   {A}
  nand2    {!(A && B)}
  nor2     {!(A || B)}
  aoi22    {!((A1 && A2) || (B1 && B2))}
  oai22    {!((A1 || A2) && (B1 || B2))}
  xor2     {A ^ B}
}

proc table_of {expression pins} {
  set rows {}
  set count [llength $pins]
  for {set value 0} {$value < (1 << $count)} {incr value} {
    set text $expression
    set index 0
    foreach pin $pins {
      set bit [expr {($value >> ($count - 1 - $index)) & 1}]
      regsub -all "\\m$pin\\M" $text $bit text
      incr index
    }
    lappend rows [expr "($text) ? 1 : 0"]
  }
  return $rows
}

proc liberty_expression {function} {
  return [string map {* " && " + " || " ^ " ^ "} $function]
}

set suffix "_ASAP7_75t_$spare_vt"
set wanted_tables {}
foreach {function expression} $truth {
  set pins [lsort [regexp -all -inline {[A-Z][0-9]?} $expression]]
  set pins [lsort -unique $pins]
  dict set wanted_tables $function [list $pins [table_of $expression $pins]]
}

set masters {}
foreach cell [get_lib_cells */*$suffix] {
  set name [get_name $cell]
  set inputs {}
  set outputs {}
  foreach pin [get_lib_pins -of_objects $cell] {
    switch [get_property $pin direction] {
      input  { lappend inputs [get_name $pin] }
      output { lappend outputs $pin }
    }
  }
  set inputs [lsort $inputs]
  # The scan flop and the clock gate are told apart by their pins.
  if {$inputs eq [lsort {CLK D SE SI}] && [llength $outputs] == 1 && [get_name [lindex $outputs 0]] eq "QN"} {
    dict lappend masters flop $name
  }
  if {$inputs eq [lsort {CLK ENA SE}] && [llength $outputs] == 1 && [get_name [lindex $outputs 0]] eq "GCLK"} {
    dict lappend masters clock_gate $name
  }
  if {[llength $outputs] == 1} {
    set function [[lindex $outputs 0] function]
    if {$function eq "0" && [llength $inputs] == 0} {
      dict lappend masters tie_low $name
      continue
    }
    if {$function eq "" || [llength $inputs] == 0} { continue }
    # A register's function names its internal state and has no table.
    if {[catch {table_of [liberty_expression $function] $inputs} table]} { continue }
    dict for {kind wanted} $wanted_tables {
      lassign $wanted pins rows
      if {[llength $pins] == [llength $inputs] && $rows eq $table} {
        dict lappend masters $kind $name
      }
    }
  }
}

proc pick {kind drive} {
  if {![dict exists $::masters $kind]} {
    error "the kit has no $kind at $::spare_vt"
  }
  foreach name [lsort [dict get $::masters $kind]] {
    if {[regexp "x${drive}$::suffix\$" $name]} {
      return $name
    }
  }
  error "no $kind of drive x$drive among [dict get $::masters $kind]"
}

set cluster_cells {}
foreach {kind count drive} $spare_gates {
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list ${kind}_$index [pick $kind [string trimleft $drive x]]]
  }
}
for {set index 0} {$index < $spare_flops} {incr index} {
  lappend cluster_cells [list flop_$index [pick flop 1]]
}
set clock_gate_master [pick clock_gate 1]
set tie_master [pick tie_low 1]
foreach item [concat $cluster_cells [list [list clock_gate $clock_gate_master] [list tie_low $tie_master]]] {
  puts [format "SPARE cell %-12s %s" {*}$item]
}

# CLUSTER SHAPE
# The cells stand side by side in two rows, widest first, balanced by width.
proc width_of {master_name} {
  return [[[ord::get_db] findMaster $master_name] getWidth]
}

proc shape {with_gate} {
  set cells $::cluster_cells
  if {$with_gate} {
    lappend cells [list clock_gate $::clock_gate_master]
  }
  lappend cells [list tie_low $::tie_master]
  set lines {{} {}}
  set widths {0 0}
  foreach cell [lsort -command {apply {{a b} {
    expr {[width_of [lindex $b 1]] - [width_of [lindex $a 1]]}
  }}} $cells] {
    set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset lines $line [concat [lindex $lines $line] [list $cell]]
    lset widths $line [expr {[lindex $widths $line] + [width_of [lindex $cell 1]]}]
  }
  return [list $lines [expr {max([lindex $widths 0], [lindex $widths 1])}]]
}

set cluster_width [lindex [shape 1] 1]

# REGION
# Clusters go where standard cells go: the rows of the L, less the notch,
# the macros and their halos (the placement blockages), and a strip of each
# channel in front of a macro column, where the macro pins, their hold
# buffers and the write and read registers are.
set site_dbu [um $site_width]
set row_dbu [um $row_height]
set core [$block getCoreArea]
# Rows are cut at the macros, so a row height can hold several segments.
array set row_by_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_by_y([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc segment_at {x y width} {
  if {![info exists ::row_by_y($y)]} { return {} }
  foreach segment $::row_by_y($y) {
    if {$x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1]} {
      return $segment
    }
  }
  return {}
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A blockage round no macro is the notch: grid points there are dropped,
# while points on a macro move to the nearest free spot.
set excluded {}
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend excluded $area
  set round_macro 0
  foreach macro $macro_boxes {
    if {[overlaps $area $macro]} { set round_macro 1 }
  }
  if {!$round_macro} {
    lappend notch $area
  }
}

proc in_notch {x y} {
  foreach box $::notch {
    if {[inside $x $y $box]} { return 1 }
  }
  return 0
}

proc in_excluded {x y} {
  foreach box $::excluded {
    if {[inside $x $y $box]} { return 1 }
  }
  return 0
}

set pin_strips {}
set columns {}
foreach box $macro_boxes {
  dict lappend columns [lindex $box 0] $box
}
lassign $macro_halo halo_w halo_s halo_e halo_n
set channel_west [$core xMin]
foreach x [lsort -integer [dict keys $columns]] {
  set y0 [$core yMax]
  set y1 [$core yMin]
  set x1 $x
  foreach box [dict get $columns $x] {
    set y0 [expr {min($y0, [lindex $box 1])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
  }
  set channel_east [expr {$x - [um $halo_w]}]
  set strip_west [expr {max($channel_west, $channel_east - [um $spare_pin_strip])}]
  # A channel too narrow for a cluster beside its strip is left out whole.
  if {$strip_west - $channel_west < $cluster_width} {
    set strip_west $channel_west
  }
  # Likewise the strip runs on to the core's edge past a gap lower than a
  # cluster.
  set strip_south [expr {$y0 - [um $halo_s]}]
  set strip_north [expr {$y1 + [um $halo_n]}]
  if {$strip_south - [$core yMin] < 2 * $row_dbu} { set strip_south [$core yMin] }
  if {[$core yMax] - $strip_north < 2 * $row_dbu} { set strip_north [$core yMax] }
  lappend excluded [list $strip_west $strip_south $channel_east $strip_north]
  lappend pin_strips [list $strip_west $strip_south $channel_east $strip_north]
  puts [format "SPARE pin channel %.2f to %.2f um, y %.2f to %.2f um" \
    [expr {$strip_west / double($dbu)}] [expr {$channel_east / double($dbu)}] [expr {$strip_south / double($dbu)}] [expr {$strip_north / double($dbu)}]]
  set channel_west [expr {$x1 + [um $halo_e]}]
}

set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# CONTROL LOGIC
# The scheduler, packetizer with the queue read mux, and credit sync are
# found by their registers after global placement. Each area is the middle
# 80% of its registers in x and in y.
proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set control {}
set control_units {}
foreach unit $spare_control_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $unit.* [string map {\\ {}} [$inst getName]]]} { continue }
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 10} {
    error "control unit $unit has [llength $xs] registers"
  }
  set area [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
  lappend control $area
  lappend control_units $unit $area
  puts [format "SPARE control %-14s %4d registers, %.1f %.1f to %.1f %.1f um" $unit [llength $xs] \
    {*}[lmap value $area {expr {$value / double($dbu)}}]]
}

proc in_control {x y} {
  foreach box $::control {
    if {[inside $x $y $box]} { return 1 }
  }
  return 0
}

# GRID
# A coarse grid over the core and a fine one over the control logic, each
# point in the middle of its square.
set points {}
foreach {pitch where} [list $spare_pitch coarse $spare_control_pitch control] {
  set step [um $pitch]
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      if {($where eq "control") != [in_control $x $y]} { continue }
      if {[in_notch $x $y]} { continue }
      lappend points [list $x $y $where]
    }
  }
}

# CELL DENSITY
# Global placement has put the function's cells, so each cluster takes the
# least crowded legal spot near its point. Cells are binned by area on a
# 1 um grid.
set bin [um 1.0]
array set density {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set box [$inst getBBox]
  set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
  if {![info exists density($key)]} { set density($key) 0 }
  incr density($key) [expr {[$master getWidth] * [$master getHeight] / $dbu}]
}

proc crowding {box} {
  lassign $box x0 y0 x1 y1
  set sum 0
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      if {[info exists ::density($bx,$by)]} { incr sum $::density($bx,$by) }
    }
  }
  return $sum
}

# A spot is two rows of one orientation pair, on the site grid, inside a
# row span, clear of every exclusion, fixed cell and earlier cluster.
proc legal {x y width nearby} {
  set box [list $x $y [expr {$x + $width}] [expr {$y + 2 * $::row_dbu}]]
  foreach line {0 1} {
    if {[segment_at $x [expr {$y + $line * $::row_dbu}] $width] eq ""} { return 0 }
  }
  foreach other $nearby {
    if {[overlaps $box $other]} { return 0 }
  }
  return 1
}

proc spot_for {px py width} {
  set best {}
  set radius [um $::spare_search]
  set limit [expr {2 * [um $::spare_pitch]}]
  while {$best eq "" && $radius <= $limit} {
    set window [list [expr {$px - $radius - $width}] [expr {$py - $radius - 2 * $::row_dbu}] \
                     [expr {$px + $radius + $width}] [expr {$py + $radius + 2 * $::row_dbu}]]
    set nearby {}
    foreach other [concat $::excluded $::fixed] {
      if {[overlaps $window $other]} { lappend nearby $other }
    }
    set y_first [expr {(($py - $radius) / $::row_dbu) * $::row_dbu}]
    for {set y $y_first} {$y <= $py + $radius} {incr y $::row_dbu} {
      for {set x [expr {$px - $radius}]} {$x <= $px + $radius} {incr x [expr {4 * $::site_dbu}]} {
        set sx [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_dbu) * $::site_dbu}]
        if {![legal $sx $y $width $nearby]} { continue }
        set box [list $sx $y [expr {$sx + $width}] [expr {$y + 2 * $::row_dbu}]]
        set distance [expr {hypot($sx + $width / 2 - $px, $y + $::row_dbu - $py)}]
        set score [list [crowding $box] $distance]
        if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
            ([lindex $score 0] == [lindex $best 0 0] && $distance < [lindex $best 0 1])} {
          set best [list $score $sx $y]
        }
      }
    }
    set radius [expr {$radius * 2}]
  }
  return $best
}

# NEAREST DOMAIN
# A spare flop is clocked from the root of the domain whose registers are
# nearest, so that the tree builder balances it with them, and it joins
# that domain's chain.
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $inst]
}

proc nearest_domain {x y} {
  set best ""
  foreach item $::registers {
    lassign $item rx ry inst
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [domain_of $best]
}

set domain_nets {}
foreach {domain root} $scan_domain_roots {
  set mux [$block findInst $root.u_mux]
  if {$mux eq "NULL"} {
    error "no scan mux $root.u_mux"
  }
  dict set domain_nets $domain [[$mux findITerm Y] getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]

# INSERTION
# Every input is tied low by the cluster's own tie cell. The flops take
# scan_en and their domain's clock; their scan input and output are left to
# the chain stitching that follows.
set report [open $out_dir/spares.txt w]
proc in_um {box} {
  return [join [lmap value $box {format %.3f [expr {$value / double($::dbu)}]}]]
}
foreach box $notch {
  puts $report "notch [in_um $box]"
}
foreach box $pin_strips {
  puts $report "pin_channel [in_um $box]"
}
foreach {unit box} $control_units {
  puts $report "control $unit [in_um $box]"
}
set cluster 0
set area 0.0
set centres {}

proc insert_cluster {px py where} {
  global block db dbu row_dbu cluster area centres fixed report domain_nets scan_enable spare_prefix spare_clock_gate_every
  set with_gate [expr {$cluster % $spare_clock_gate_every == 0}]
  lassign [shape $with_gate] lines width
  set spot [spot_for $px $py $width]
  if {$spot eq ""} {
    puts [format "SPARE no spot near %.1f %.1f um" [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    return 0
  }
  lassign $spot score sx sy
  set name [format "%s%03d" $spare_prefix $cluster]
  set tie_net [odb::dbNet_create $block ${name}_low]
  set domain [nearest_domain [expr {$sx + $width / 2}] [expr {$sy + $row_dbu}]]

  foreach line {0 1} {
    set y [expr {$sy + $line * $row_dbu}]
    set orient [lindex [segment_at $sx $y $width] 2]
    set x $sx
    foreach cell [lindex $lines $line] {
      lassign $cell role master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        switch -- "$role,[[$iterm getMTerm] getName]" {
          flop_0,CLK - flop_1,CLK { $iterm connect [dict get $domain_nets $domain] }
          flop_0,SE - flop_1,SE   { $iterm connect $scan_enable }
          flop_0,SI - flop_1,SI   { }
          default                 { $iterm connect $tie_net }
        }
      }
      if {$role eq "tie_low"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
        }
      }
      # The tree builder stops at a flop that must not be touched, so the
      # flops are held only once the trees are built.
      if {![string match flop_* $role]} {
        $inst setDoNotTouch 1
      }
    }
  }
  lappend fixed [list $sx $sy [expr {$sx + $width}] [expr {$sy + 2 * $row_dbu}]]
  lappend centres [list [expr {$sx + $width / 2}] [expr {$sy + $row_dbu}]]
  $tie_net setDoNotTouch 1

  puts $report "cluster $name $where [in_um [list $px $py $sx $sy $width]] $domain $with_gate"
  incr cluster
  return 1
}

foreach point $points {
  insert_cluster {*}$point
}

# REACH
# Clusters moved off the macros leave gaps in the channels. While some
# occupied 1 um bin of the region lies further than the reach from every
# cluster, one more cluster goes next to the furthest. Cells in the pin
# channels are served from beside them.
# A bin is measured to its corner furthest from the cluster, not to its
# centre, because a cell in it can lie 0.71 um from the centre.
proc bin_distance {bx by centre} {
  lassign $centre cx cy
  set x0 [expr {$bx * $::bin}]
  set y0 [expr {$by * $::bin}]
  set dx [expr {max(abs($x0 - $cx), abs($x0 + $::bin - $cx))}]
  set dy [expr {max(abs($y0 - $cy), abs($y0 + $::bin - $cy))}]
  return [expr {hypot($dx, $dy)}]
}

proc furthest_bin {} {
  set worst 0
  set worst_bin {}
  foreach key [array names ::density] {
    lassign [split $key ,] bx by
    set x [expr {$bx * $::bin + $::bin / 2}]
    set y [expr {$by * $::bin + $::bin / 2}]
    if {[in_excluded $x $y] || ![inside $x $y [list [$::core xMin] [$::core yMin] [$::core xMax] [$::core yMax]]]} { continue }
    set nearest ""
    foreach centre $::centres {
      set distance [bin_distance $bx $by $centre]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_bin [list $x $y]
    }
  }
  return [list $worst $worst_bin]
}

set reach [um [expr {$spare_reach - $spare_reach_margin}]]
for {set round 0} {$round < $spare_fill_limit} {incr round} {
  lassign [furthest_bin] worst worst_bin
  puts [format "SPARE furthest occupied bin %.1f um from a cluster" [expr {$worst / double($dbu)}]]
  if {$worst <= $reach} { break }
  if {![insert_cluster {*}$worst_bin fill]} {
    error "no spot for a cluster near [lmap value $worst_bin {expr {$value / double($dbu)}}] um"
  }
  set centre [lindex $centres end]
  set served [bin_distance [expr {[lindex $worst_bin 0] / $bin}] [expr {[lindex $worst_bin 1] / $bin}] $centre]
  if {$served > $reach} {
    error [format "the nearest free spot is %.1f um from cells at %.1f %.1f um, more than %.1f um" \
      [expr {$served / double($dbu)}] {*}[lmap value $worst_bin {expr {$value / double($dbu)}}] [expr {$reach / double($dbu)}]]
  }
}
close $report
lassign [furthest_bin] worst worst_bin
if {$worst > $reach} {
  error [format "a cell lies %.1f um from every cluster, more than %.1f um" [expr {$worst / double($dbu)}] [expr {$reach / double($dbu)}]]
}

if {$cluster == 0} {
  error "no spare cluster was placed"
}
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match $spare_prefix* [$inst getName]]} { continue }
  if {[$master getType] ne "CORE"} { continue }
  set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "SPARE %d clusters, %.1f um2 of spare cells, %.2f%% of %.1f um2 of the function's cells" \
  $cluster $area [expr {100.0 * $area / $std_area}] $std_area]

global_connect

flow_hook after_spares

save_stage
