source flow/settings.tcl

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set layout_def  $::env(VIEW_DEF)
set layout_spef $::env(VIEW_SPEF)
suppress_message STA 1212

# LIBRARIES OF ONE CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach vt {RVT LVT SLVT} {
  foreach kind $lib_kinds {
    read_liberty [lindex [lsort -decreasing [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ROUTED LAYOUT
# The parasitics are read ahead of the constraints, as sign-off reads them,
# because the port budgets are placed against the clock arrivals of this
# layout while the constraints are read.
proc layout_hashes {} {
  return [lmap path [list $::layout_def $::layout_spef] { lindex [exec sha256sum $path] 0 }]
}
set hashes [layout_hashes]
read_def $layout_def
read_spef $layout_spef

# RECORDING
# Every constraint that a file of constraints/ sets is kept with its file and
# line, its objects named by the query that found them.
namespace eval handoff {
  variable folder [file normalize constraints]
  variable reading 0
  variable records {}
  variable queries {}
  variable references {}
  variable output {}
}

# A loop body at the top level of a file runs as a script of its own, whose
# lines count from the loop's first line.
proc handoff::call_site {} {
  variable folder
  set offset 0
  for {set level [expr {[info frame] - 3}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      set file [file normalize [dict get $frame file]]
      if {[file dirname $file] ne $folder} {
        return {}
      }
      return [list $file [expr {[dict get $frame line] + $offset}]]
    }
    if {[dict get $frame type] ne "eval" || ![dict exists $frame line]} {
      return {}
    }
    incr offset [expr {[dict get $frame line] - 1}]
  }
  return {}
}

proc handoff::object_name {object} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
    return {}
  }
  switch $type {
    Pin { return [list get_pins [get_full_name $object]] }
    Port { return [list get_ports [get_full_name $object]] }
    Clock { return [list get_clocks [get_name $object]] }
    Instance { return [list get_cells [get_full_name $object]] }
    Net { return [list get_nets [get_full_name $object]] }
    LibertyCell { return [list get_lib_cells [get_name [$object liberty_library]]/[get_name $object]] }
  }
  error "handoff_sdc: no query names an object of type $type"
}

proc handoff::render {command arguments} {
  variable queries
  variable references
  set words [list $command]
  set clock {}
  set previous {}
  foreach argument $arguments {
    if {$argument ne "" && [dict exists $queries $argument]} {
      lappend words "\[[dict get $queries $argument]\]"
    } elseif {![string is list $argument]} {
      lappend words [list $argument]
    } elseif {[llength $argument] == 1 && [set query [object_name $argument]] ne ""} {
      lappend words "\[$query\]"
      if {$previous eq "-reference_pin"} {
        dict set references $clock [lindex $query 1]
      }
    } elseif {[llength $argument] > 1 && [object_name [lindex $argument 0]] ne ""} {
      set kind [lindex [object_name [lindex $argument 0]] 0]
      set names [lmap object $argument { lindex [object_name $object] 1 }]
      lappend words "\[[list $kind $names]\]"
    } else {
      lappend words [list $argument]
    }
    if {$previous eq "-clock"} {
      set clock $argument
    }
    set previous $argument
  }
  return [list [join $words] $clock]
}

# A constraint set while the mode file is read must come from a line of
# constraints/, or the hand-off file would miss it.
proc handoff::constraint {command arguments} {
  variable records
  variable reading
  set site [call_site]
  if {$site ne ""} {
    lappend records [list {*}$site {*}[render $command $arguments]]
  } elseif {$reading} {
    error "handoff_sdc: $command $arguments was set from no line of constraints/"
  }
}

proc handoff::query {command arguments result} {
  variable queries
  if {[call_site] ne "" && $result ne ""} {
    dict set queries $result [list $command {*}$arguments]
  }
}

namespace eval handoff::real {}
foreach command {
  create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_sense set_sense set_propagated_clock set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_timing_derate set_driving_cell set_drive
  set_load set_input_transition set_fanout_load set_port_fanout_number set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_data_check set_max_transition set_max_capacitance set_max_fanout
  set_min_pulse_width set_max_time_borrow set_clock_gating_check set_ideal_network
  set_ideal_latency set_ideal_transition group_path set_operating_conditions set_units
  set_wire_load_model set_wire_load_mode set_max_area
} {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::real::$command
  proc ::$command {args} [format {
    set result [eval [linsert $args 0 ::handoff::real::%1$s]]
    ::handoff::constraint %1$s $args
    return $result
  } $command]
}
foreach command {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
} {
  rename ::$command ::handoff::real::$command
  proc ::$command {args} [format {
    set result [eval [linsert $args 0 ::handoff::real::%1$s]]
    ::handoff::query %1$s $args $result
    return $result
  } $command]
}

# MODE CONSTRAINTS
set ::clock_tree_built 1
set handoff::reading 1
source constraints/dpin_$mode.sdc
set handoff::reading 0

if {![llength $handoff::records]} {
  error "handoff_sdc: constraints/dpin_$mode.sdc set no constraint"
}
set means {}
dict for {clock pin} $handoff::references {
  dict set means $clock [format %.1f [mean_clock_arrival $clock]]
}

# SOURCE COMMENTS
# A comment block is kept where a constraint that was set lies among the
# lines it labels, which run to the next blank line, the next comment no
# deeper than it or the end of its body. A block that stands alone is kept
# where a constraint was set in its body.
proc handoff::lines {file} {
  variable text
  if {![info exists text($file)]} {
    set handle [open $file]
    set text($file) [list {} {*}[split [read $handle] "\n"]]
    close $handle
  }
  return $text($file)
}

proc handoff::depth {line} {
  expr {[string length $line] - [string length [string trimleft $line]]}
}

proc handoff::is_comment {line} {
  string match "#*" [string trim $line]
}

proc handoff::sets_between {file first last} {
  variable records
  foreach record $records {
    lassign $record where line
    if {$where eq $file && $line >= $first && $line <= $last} {
      return 1
    }
  }
  return 0
}

proc handoff::blocks {file} {
  set lines [lines $file]
  set count [expr {[llength $lines] - 1}]
  set blocks {}
  set number 1
  while {$number <= $count} {
    if {![is_comment [lindex $lines $number]]} {
      incr number
      continue
    }
    set first $number
    set depth [depth [lindex $lines $number]]
    while {$number <= $count && [is_comment [lindex $lines $number]]} {
      incr number
    }
    set last [expr {$number - 1}]

    set end $number
    while {$end <= $count} {
      set line [lindex $lines $end]
      if {[string trim $line] eq "" || [depth $line] < $depth || ([is_comment $line] && [depth $line] <= $depth)} break
      incr end
    }
    if {$end > $number} {
      set kept [sets_between $file $number [expr {$end - 1}]]
    } else {
      set above [expr {$first - 1}]
      while {$above > 0 && ([string trim [lindex $lines $above]] eq "" || [depth [lindex $lines $above]] >= $depth)} {
        incr above -1
      }
      set below $number
      while {$below <= $count && ([string trim [lindex $lines $below]] eq "" || [depth [lindex $lines $below]] >= $depth)} {
        incr below
      }
      set kept [sets_between $file $above $below]
    }
    if {$kept} {
      set spaced [expr {$first == 1 || [string trim [lindex $lines $first-1]] eq ""
                        || [regexp {^# [A-Z0-9_ ,]+$} [string trim [lindex $lines $first]]]}]
      lappend blocks [list $first $last $spaced]
    }
  }
  return $blocks
}

proc handoff::trailing {file line} {
  set lines [lines $file]
  set command [lindex $lines $line]
  while {![info complete "$command\n"] && $line < [llength $lines] - 1} {
    incr line
    append command "\n" [lindex $lines $line]
  }
  if {[regexp {;\s*(#.*)$} [lindex $lines $line] -> comment]} {
    return "   ;$comment"
  }
  return ""
}

# WRITE
# A layout rebuilt while this session read it would leave the file naming
# one layout and timed on another.
if {[layout_hashes] ne $hashes} {
  error "handoff_sdc: $layout_def or $layout_spef changed while it was read"
}

proc handoff::flush {file before} {
  variable pending
  variable output
  if {![info exists pending($file)]} {
    set pending($file) [blocks $file]
  }
  set lines [lines $file]
  while {[llength $pending($file)] && [lindex $pending($file) 0 0] < $before} {
    lassign [lindex $pending($file) 0] first last spaced
    set pending($file) [lrange $pending($file) 1 end]
    if {$spaced && [lindex $output end] ne ""} {
      lappend output ""
    }
    foreach line [lrange $lines $first $last] {
      lappend output [string trim $line]
    }
  }
}

set handoff::output [list \
  "# Generated by flow/handoff_sdc.tcl from constraints/dpin_$mode.sdc, which is" \
  "# to be edited instead." \
  "# Layout: $layout_def (sha256 [lindex $hashes 0])" \
  "# and $layout_spef (sha256 [lindex $hashes 1])," \
  "# for the $corner corner. Times are in ps and loads in fF." \
  "# Each port budget counts from the register clock pin nearest the mean" \
  "# arrival of its clock at $corner. Sign-off places the budgets at each corner" \
  "# on its own, so this file holds for $corner alone."]

set previous {}
set explained {}
foreach record $handoff::records {
  lassign $record file line text clock
  if {$previous ne "" && $file ne $previous} {
    handoff::flush $previous inf
  }
  handoff::flush $file $line
  if {[dict exists $means $clock] && $clock ni $explained} {
    lappend handoff::output "# Budgets on $clock count from the register pin nearest its mean arrival" \
      "# ([dict get $means $clock] ps at $corner), [dict get $handoff::references $clock]."
    lappend explained $clock
  }
  lappend handoff::output "$text[handoff::trailing $file $line]"
  set previous $file
}
handoff::flush $previous inf

set handle [open $::env(VIEW_FILE).new w]
puts $handle [join $handoff::output "\n"]
close $handle
file rename -force $::env(VIEW_FILE).new $::env(VIEW_FILE)
puts "handoff_sdc: [llength $handoff::records] constraints of mode $mode written for $corner to $::env(VIEW_FILE)"
