source flow/setup.tcl
source flow/wire_edit.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set report [open $out_dir/eco_report.txt w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# The change may cut and tap wiring on M4 and below only.
set eco_top_level 4

# CELL FUNCTIONS
# A cell's function comes from its Liberty output pin.
proc output_function {master_name} {
  set cell [lindex [get_lib_cells */$master_name] 0]
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      return [list [get_name $pin] [$pin function]]
    }
  }
  error "$master_name has no output"
}

proc evaluate {function values} {
  set text [string map {* " && " + " || "} $function]
  foreach {pin value} $values {
    regsub -all "\\m$pin\\M" $text $value text
  }
  return [expr "($text) ? 1 : 0"]
}

proc inverting_or_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential]} {
    return ""
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  lassign [output_function $master] out function
  set pin [lindex $inputs 0]
  if {[evaluate $function [list $pin 0]] == 1 && [evaluate $function [list $pin 1]] == 0} {
    return invert
  }
  if {[evaluate $function [list $pin 0]] == 0 && [evaluate $function [list $pin 1]] == 1} {
    return buffer
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# SIGNAL FAMILIES
# Every net that carries a signal or its complement through inverters and
# buffers, as a dict of net name to 1 (the signal) or 0 (its complement).
proc family {net value} {
  set found [dict create [$net getName] $value]
  set queue [list [list $net $value]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current current_value
    set neighbours {}
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set kind [inverting_or_buffer $inst]
      if {$kind eq ""} {
        continue
      }
      set flip [expr {$kind eq "invert"}]
      if {[$iterm isInputSignal]} {
        lappend neighbours [output_net $inst] $flip
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend neighbours [$input getNet] $flip
          }
        }
      }
    }
    foreach {other flip} $neighbours {
      if {$other eq "NULL" || [dict exists $found [$other getName]]} {
        continue
      }
      set other_value [expr {$current_value ^ $flip}]
      dict set found [$other getName] $other_value
      lappend queue [list $other $other_value]
    }
  }
  return $found
}

# Instances are found by the start of their name as written in the RTL;
# synthesis escapes brackets and appends the register's kind.
proc one_inst {prefix} {
  set matches {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "expected one instance named $prefix, found [llength $matches]"
  }
  return [lindex $matches 0]
}

proc flop_family {pattern} {
  set flop [one_inst $pattern]
  set qn [[$flop findITerm QN] getNet]
  return [family $qn 0]
}

proc family_value {families net} {
  if {[dict exists $families [$net getName]]} {
    return [dict get $families [$net getName]]
  }
  return ""
}

# GAP REGISTER
# Release 1.2 loads packet_gap[i] through one mux cell a bit: the gap count
# when the load select is high, its own value when the hold select is high.
# The change keeps those cells and gives them new selects.
set width 8
for {set bit 0} {$bit < $width} {incr bit} {
  set gap_count($bit)  [flop_family "u_packetizer.gap_count\[$bit\]"]
  set packet_gap($bit) [flop_family "u_packetizer.packet_gap\[$bit\]"]
}
set armed [flop_family "u_packetizer.gap_armed"]

set load_select ""
set hold_select ""
set muxes {}
for {set bit 0} {$bit < $width} {incr bit} {
  set flop [one_inst "u_packetizer.packet_gap\[$bit\]"]
  set mux [[driver_of [[$flop findITerm D] getNet]] getInst]
  if {[[$mux getMaster] getName] ne "AO32x1_ASAP7_75t_R"} {
    error "packet_gap\[$bit\] is loaded by [[$mux getMaster] getName], not by the AO32 mux this change reuses"
  }
  foreach {pin wanted} [list A2 gap_count A3 gap_count B1 packet_gap] {
    set net [[$mux findITerm $pin] getNet]
    if {[family_value [set ${wanted}($bit)] $net] ne "1"} {
      error "packet_gap\[$bit\] mux pin $pin carries [$net getName], not $wanted\[$bit\]"
    }
  }
  foreach {pin name} {A1 load_select B2 hold_select} {
    set net [[$mux findITerm $pin] getNet]
    if {[set $name] eq ""} {
      set $name $net
    } elseif {[set $name] ne $net} {
      error "packet_gap muxes do not share their $name"
    }
  }
  lappend muxes $mux
}

# The load select is an AND of first beat, armed and not reset, used by the
# muxes alone. The hold select is the inverse of first beat or reset.
set load_gate [[driver_of $load_select] getInst]
if {[[$load_gate getMaster] getName] ne "AND3x1_ASAP7_75t_R" || [llength [$load_select getITerms]] != $width + 1} {
  error "the load select is not an AND3 that drives the $width muxes alone"
}
set hold_inverter [[driver_of $hold_select] getInst]
if {[inverting_or_buffer $hold_inverter] ne "invert"} {
  error "the hold select does not come from an inverter"
}
set hold_or [[driver_of [[$hold_inverter findITerm A] getNet]] getInst]
set or_inputs {}
foreach iterm [$hold_or getITerms] {
  if {[$iterm isInputSignal]} {
    lappend or_inputs [$iterm getNet]
  }
}
set first_beat ""
set not_reset ""
set armed_pin ""
set first_beat_pin ""
foreach iterm [$load_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {[family_value $armed $net] eq "1"} {
    set armed_pin $iterm
  } elseif {$net in $or_inputs} {
    set first_beat $net
    set first_beat_pin $iterm
  } else {
    set not_reset $net
  }
}
if {$armed_pin eq "" || $first_beat eq "" || $not_reset eq ""} {
  error "the load select's inputs are not first beat, armed and not reset"
}
set reset_net [lindex [lsearch -inline -all -not -exact $or_inputs $first_beat] 0]
set reset [dict merge [family $reset_net 1] [family $not_reset 0]]
note "load select [$load_select getName] from [$load_gate getName]: first beat [$first_beat getName], armed [[$armed_pin getNet] getName], not reset [$not_reset getName]"
note "hold select [$hold_select getName] from [$hold_inverter getName], reset [$reset_net getName]"

# SNAPSHOT CAPTURE
# The core counter snapshot captures on request, armed and not acknowledged.
# The gate that forms it is found among the loads of the request flop.
set receiver "u_regs.u_core_counters.u_receiver"
set request [flop_family "$receiver.u_req_sync.stage\[1\]"]
set receiver_armed [flop_family "$receiver.armed"]
set receiver_ack [flop_family "$receiver.ack"]
set capture ""
foreach name [dict keys $request] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
      continue
    }
    set pins {}
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set net [$input getNet]
      set role ""
      foreach candidate {request receiver_armed receiver_ack} {
        if {[family_value [set $candidate] $net] ne ""} {
          set role [list $candidate [family_value [set $candidate] $net]]
        }
      }
      if {$role eq ""} {
        set pins {}
        break
      }
      lappend pins [[$input getMTerm] getName] $role
    }
    if {[llength $pins] != 6} {
      continue
    }
    lassign [output_function [[$inst getMaster] getName]] out function
    set matches_true 1
    set matches_false 1
    for {set combo 0} {$combo < 8} {incr combo} {
      set signals [dict create request [expr {$combo & 1}] receiver_armed [expr {($combo >> 1) & 1}] receiver_ack [expr {($combo >> 2) & 1}]]
      set values {}
      foreach {pin role} $pins {
        lassign $role signal polarity
        lappend values $pin [expr {[dict get $signals $signal] ^ !$polarity}]
      }
      set want [expr {[dict get $signals request] && [dict get $signals receiver_armed] && ![dict get $signals receiver_ack]}]
      set got [evaluate $function $values]
      if {$got != $want} { set matches_true 0 }
      if {$got == $want} { set matches_false 0 }
    }
    if {$matches_true || $matches_false} {
      set capture [family [output_net $inst] $matches_true]
      note "capture formed by [$inst getName] [[$inst getMaster] getName], [dict size $capture] nets carry it or its complement"
      break
    }
  }
  if {$capture ne ""} {
    break
  }
}
if {$capture eq ""} {
  error "no gate forms the core snapshot capture"
}

# CONE
# The new selects, synthesized from the patched RTL on the spare cells'
# functions alone. Ports are the gap count, the gap register, the capture
# and the reset; outputs take (load the count) and hold.
proc read_cone {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set gates {}
  foreach {match master name body} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    if {$master in {module input output wire assign}} {
      continue
    }
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
      lappend pins $pin [string trim $net]
    }
    lappend gates [list $name $master $pins]
  }
  return $gates
}

set cone [read_cone $::env(ECO_CONE)]
note "cone: [llength $cone] gates from $::env(ECO_CONE)"

# A cone input as {family-dict value}, or "" for an internal net.
proc cone_source {net} {
  if {[regexp {^gap_count\[([0-9]+)\]$} $net -> bit]} {
    return [list gap_count $bit]
  }
  if {[regexp {^packet_gap\[([0-9]+)\]$} $net -> bit]} {
    return [list packet_gap $bit]
  }
  if {$net in {capture rst}} {
    return [list $net ""]
  }
  return ""
}

proc source_family {source} {
  lassign $source name bit
  switch $name {
    gap_count  { return $::gap_count($bit) }
    packet_gap { return $::packet_gap($bit) }
    capture    { return $::capture }
    rst        { return $::reset }
  }
}

# Inverters on a cone input are left out: their loads tap a net that
# already carries the complement.
# TAP CANDIDATES
# A net can take a new branch when its release 1.2 wiring lies on M4 and
# below. A net with wiring above M4 is never tapped, since a branch may join
# it anywhere and the router may move its upper wiring.
proc low_only {net} {
  foreach element [wire_elements $net] {
    if {[element_level $element] > $::eco_top_level} {
      return 0
    }
  }
  return 1
}

proc tap_candidates {source polarity} {
  set family [source_family $source]
  set nets {}
  foreach name [lsort [dict keys $family]] {
    if {[dict get $family $name] != $polarity} {
      continue
    }
    set net [$::block findNet $name]
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [low_only $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# An inverter on a cone input is left out where a net on M4 and below already
# carries the complement; its loads tap that net.
set inverted_inputs [dict create]
set gates {}
foreach gate $cone {
  lassign $gate name master pins
  if {[string match INV* $master] && [cone_source [dict get $pins A]] ne ""} {
    set source [cone_source [dict get $pins A]]
    if {[llength [tap_candidates $source 0]] > 0} {
      dict set inverted_inputs [dict get $pins Y] $source
      continue
    }
    note "inverter $name stays: no net on M4 and below carries [join $source {}] inverted"
  }
  lappend gates $gate
}

# Each gate input is a cone net, or a tap {source polarity}.
proc pin_source {net} {
  if {[dict exists $::inverted_inputs $net]} {
    return [list tap [dict get $::inverted_inputs $net] 0]
  }
  set source [cone_source $net]
  if {$source ne ""} {
    return [list tap $source 1]
  }
  return [list net $net]
}

# SPARE CELLS
# A free spare has every input on its cluster's tie-low and no load.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  set out [output_net $inst]
  if {$out eq "NULL"} {
    set idle 1
  } else {
    set idle [expr {[llength [$out getITerms]] == 0}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "*_low" [$net getName]]} {
        set idle 0
      }
    }
  }
  if {$idle} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
foreach master [lsort [dict keys $free]] {
  note "free spares $master: [llength [dict get $free $master]]"
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_point {net} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [inst_point [$iterm getInst]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# PLACEMENT ON SPARES
# Each gate first takes the mean point of what it joins, repeated until the
# points settle, then the nearest free spare of its function in signal
# order. Taps count at the source register, the outputs at their loads.
proc source_point {source} {
  lassign $source name bit
  switch $name {
    gap_count  { return [inst_point [one_inst "u_packetizer.gap_count\[$bit\]"]] }
    packet_gap { return [inst_point [one_inst "u_packetizer.packet_gap\[$bit\]"]] }
    capture    { return [inst_point [one_inst "$::receiver.ack"]] }
    rst        { return [net_point $::reset_net] }
  }
}

set fixed [dict create take [inst_point $load_gate] hold [net_point $hold_select]]
set points [dict create]
foreach gate $gates {
  dict set points [lindex $gate 0] [dict get $fixed hold]
}
proc net_drivers {gates} {
  set drivers [dict create]
  foreach gate $gates {
    lassign $gate name master pins
    dict set drivers [dict get $pins Y] $name
  }
  return $drivers
}
set drivers [net_drivers $gates]
for {set round 0} {$round < 40} {incr round} {
  foreach gate $gates {
    lassign $gate name master pins
    set xs 0.0
    set ys 0.0
    set count 0
    foreach {pin net} $pins {
      set neighbours {}
      if {$pin eq "Y"} {
        if {[dict exists $fixed $net]} {
          lappend neighbours [dict get $fixed $net]
        }
        foreach other $gates {
          if {$net in [dict values [lindex $other 2]] && [lindex $other 0] ne $name} {
            lappend neighbours [dict get $points [lindex $other 0]]
          }
        }
      } else {
        set source [pin_source $net]
        if {[lindex $source 0] eq "tap"} {
          lappend neighbours [source_point [lindex $source 1]]
        } else {
          lappend neighbours [dict get $points [dict get $drivers $net]]
        }
      }
      foreach point $neighbours {
        lassign $point x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    dict set points $name [list [expr {$xs / $count}] [expr {$ys / $count}]]
  }
}

set spare_of [dict create]
foreach gate $gates {
  lassign $gate name master pins
  lassign [dict get $points $name] x y
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "no free spare $master left for cone gate $name"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $master] {
    lassign [inst_point $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set spare_of $name $best
  note [format "gate %-6s %-20s on %-24s %8s um from its mean point" $name $master [$best getName] [um $best_distance]]
}

# TAPS
# A tap joins the nearest wiring of a net that carries the value. Nets whose
# nearest wiring lies above M4 are passed over, since the router joins a new
# branch to the nearest shape of the net.
proc distance_to {element x y} {
  lassign $element kind layer x1 y1 x2 y2
  if {$kind eq "via"} {
    return [expr {abs($x1 - $x) + abs($y1 - $y)}]
  }
  set cx [expr {max(min($x1, $x2), min(max($x1, $x2), $x))}]
  set cy [expr {max(min($y1, $y2), min(max($y1, $y2), $y))}]
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

proc nearest_wiring {net x y} {
  set best ""
  set best_low ""
  foreach element [wire_elements $net] {
    if {[lindex $element 0] eq "patch"} {
      continue
    }
    set distance [distance_to $element $x $y]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [element_level $element]]
    }
    if {[element_level $element] <= $::eco_top_level && ($best_low eq "" || $distance < $best_low)} {
      set best_low $distance
    }
  }
  return [list $best $best_low]
}

proc choose_tap {source polarity inst} {
  lassign [inst_point $inst] x y
  set choice ""
  foreach net [tap_candidates $source $polarity] {
    lassign [nearest_wiring $net $x $y] nearest low
    if {$choice eq "" || $low < [lindex $choice 1]} {
      set choice [list $net $low]
    }
  }
  if {$choice eq ""} {
    error "no net on M4 and below carries [join $source {}] at polarity $polarity"
  }
  return [lindex $choice 0]
}

# CONNECTIONS
# Every pin that changes net, as {instance pin new-net-name}. New nets are
# named after the cone's nets.
set eco_prefix eco_packet_gap_
set connections {}
foreach gate $gates {
  lassign $gate name master pins
  set inst [dict get $spare_of $name]
  foreach {pin net} $pins {
    if {$pin eq "Y"} {
      lappend connections [list $inst $pin $eco_prefix$net]
      continue
    }
    set source [pin_source $net]
    if {[lindex $source 0] eq "tap"} {
      lassign $source - from polarity
      set tap [choose_tap $from $polarity $inst]
      lappend connections [list $inst $pin [$tap getName]]
      note [format "tap %-14s %-3s of %-24s on %s" [join $from {}] [expr {$polarity ? "" : "not"}] "[$inst getName]/$pin" [$tap getName]]
    } else {
      lappend connections [list $inst $pin $eco_prefix$net]
    }
  }
}
lappend connections [list $load_gate [[$first_beat_pin getMTerm] getName] ${eco_prefix}take]
lappend connections [list $load_gate [[$armed_pin getMTerm] getName] ${eco_prefix}take]
foreach mux $muxes {
  lappend connections [list $mux B2 ${eco_prefix}hold]
}

# CHANGED NETS
# Each net that loses or gains a pin, with the layers of its release 1.2
# wiring.
set losing [dict create]
set gaining [dict create]
foreach connection $connections {
  lassign $connection inst pin net_name
  set old [[$inst findITerm $pin] getNet]
  if {$old ne "NULL"} {
    dict lappend losing [$old getName] [$inst findITerm $pin]
  }
  dict lappend gaining $net_name [list $inst $pin]
}
note "\nchanged nets (1.2 layers)"
foreach name [lsort [concat [dict keys $losing] [dict keys $gaining]]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set lost [expr {[dict exists $losing $name] ? [llength [dict get $losing $name]] : 0}]
  set gained [expr {[dict exists $gaining $name] ? [llength [dict get $gaining $name]] : 0}]
  note [format "  %-28s loses %2d gains %2d  %s" $name $lost $gained [wire_layers [wire_elements $net]]]
  set before($name) [wire_elements $net]
}

# Every signal net's release 1.2 wiring, to find neighbours that the router
# moves.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set original([$net getName]) [wire_elements $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set unloaded_before([$net getName]) 1
  }
}

# CUTS
# Pins leave their nets before the incremental session, and the wiring that
# served only them is removed on M4 and below, so that no such net is
# routed again.
foreach inst [dict values $spare_of] {
  $inst setDoNotTouch 0
}
foreach name [dict keys $losing] {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  set removed [dict get $losing $name]
  set kept {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $removed} {
      lappend kept $iterm
    }
  }
  lassign [prune_elements [wire_elements $net] [iterm_boxes $kept] [iterm_boxes $removed] $eco_top_level] alive dropped
  foreach iterm $removed {
    $iterm disconnect
  }
  write_elements $net $alive
  set cut_state($name) $alive
  note [format "cut %-28s %3d elements removed, %3d kept" $name [llength $dropped] [llength $alive]]
}

# NEW BRANCHES
# Every new pin joins its net ahead of the incremental session, so that no
# wire is taken off a net that gains a pin. The nets that gain pins are held
# to M2 to M4, and the router joins each new pin to the nearest wiring of its
# net and keeps the rest. Nets that only lost pins are left as cut.
foreach connection $connections {
  lassign $connection inst pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $net setDoNotTouch 0
  [$inst findITerm $pin] connect $net
}
set eco_layers M2-M$eco_top_level
set eco_nets [lsort [dict keys $gaining]]
flow_hook eco_net_layers
set changed_nets [lsort -unique [concat [dict keys $losing] [dict keys $gaining]]]

proc route_branches {} {
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -output_drc $::out_dir/eco_drc.rpt -verbose 0
}

# NEIGHBOURS
# The router may move a neighbour's wiring to make way for a new branch.
# Each neighbour that moved is put back as it was and held, and the branches
# are routed again from the cut nets, up to three attempts.
proc moved_neighbours {} {
  set moved {}
  foreach name [array names ::original] {
    if {$name in $::changed_nets} {
      continue
    }
    set net [$::block findNet $name]
    if {[$net isSpecial]} {
      continue
    }
    if {[wire_elements $net] ne $::original($name)} {
      lappend moved $name
    }
  }
  return [lsort $moved]
}

set held {}
for {set attempt 1} {1} {incr attempt} {
  route_branches
  set moved [moved_neighbours]
  note "attempt $attempt: [llength $moved] neighbours moved[expr {[llength $moved] ? ": [join $moved {, }]" : ""}]"
  if {[llength $moved] == 0 || $attempt == 3} {
    break
  }
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {[info exists cut_state($name)]} {
      write_elements $net $cut_state($name)
    } elseif {[info exists before($name)]} {
      write_elements $net $before($name)
    } else {
      write_elements $net {}
    }
  }
  foreach name $moved {
    hold_net [$block findNet $name] $original($name)
    lappend held $name
  }
}
foreach name $held {
  release_net [$block findNet $name] $original($name)
}
set still_moved [moved_neighbours]

global_connect
foreach inst [dict values $spare_of] {
  $inst setDoNotTouch 1
}

# RESULT
# Every changed net's wiring against release 1.2: what was added and removed
# by level. An element above M4 that changed is an error.
note "\nedited nets"
set upper_changes 0
foreach name [lsort [concat [dict keys $losing] [dict keys $gaining]]] {
  set net [$block findNet $name]
  set after [wire_elements $net]
  set old [expr {[info exists before($name)] ? $before($name) : {}}]
  set added 0
  set removed 0
  set upper {}
  foreach element $after {
    if {$element ni $old} {
      incr added
      if {[element_level $element] > $eco_top_level} { lappend upper "+$element" }
    }
  }
  foreach element $old {
    if {$element ni $after} {
      incr removed
      if {[element_level $element] > $eco_top_level} { lappend upper "-$element" }
    }
  }
  note [format "  %-28s +%-3d -%-3d now %s" $name $added $removed [wire_layers $after]]
  foreach item $upper {
    note "    above M$eco_top_level: $item"
    incr upper_changes
  }
}

# Logic that the change leaves without a load, against release 1.2.
note "\nlogic left without a load"
set dead 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && ![info exists unloaded_before([$net getName])]} {
      note "  [$inst getName] [[$inst getMaster] getName] [$net getName]"
      incr dead
    }
  }
}
note "  $dead instances"

set faults 0
if {[file exists $out_dir/eco_drc.rpt]} {
  set handle [open $out_dir/eco_drc.rpt]
  set faults [regexp -all {violation type:} [read $handle]]
  close $handle
}
note "\nneighbours moved after the last attempt: [llength $still_moved][expr {[llength $still_moved] ? " ([join $still_moved {, }])" : ""}]"
note "router faults $faults, changes above M$eco_top_level $upper_changes"
close $report

save_stage -netlist
if {$faults > 0} {
  error "$faults router faults left, see $out_dir/eco_drc.rpt"
}
if {$upper_changes > 0} {
  error "$upper_changes wiring changes above M$eco_top_level, see $out_dir/eco_report.txt"
}

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$out_name.spef
read_spef $out_dir/$out_name.spef
set reports $out_dir/$out_name
report_checks -path_delay max -group_path_count 1 -format end > $reports.clocks.txt
report_checks -path_delay min -group_path_count 1 -format end > $reports.hold.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst [dict values $spare_of] {$inst getName}]]] -format full_clock_expanded > $reports.cone.txt
report_tns > $reports.tns.txt
report_worst_slack -max >> $reports.tns.txt
report_worst_slack -min >> $reports.tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.txt
