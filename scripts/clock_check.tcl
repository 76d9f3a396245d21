set platform $::env(PLATFORM_DIR)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set result   [open $::env(CHECK_RESULT) w]

# LIBRARIES OF ONE CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach vt {RVT LVT SLVT} {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    # The latest dated view wins where the kit has two.
    set views [lsort -decreasing [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]]
    if {[llength $views] == 0} {
      error "no $kind $vt library at corner $corner"
    }
    read_liberty [lindex $views 0]
  }
}
# The register files have a typical view only.
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ROUTED LAYOUT, CONSTRAINTS AND PARASITICS
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/dpin_$mode.sdc
set_propagated_clock [all_clocks]

# In shift the timer takes the ICG's unconditional clock arc as disabled by
# the constant 1 on SE, which leaves every gated register without a rising
# clock arrival. Clock paths do not depend on scan_en, so its case analysis
# is taken off here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
read_spef $::env(CHECK_SPEF)

# ANNOTATION
# A driver without parasitics counts only where its net has a load. Unused
# outputs (the inverted carry of a full adder, say) have no net to annotate.
set loaded 0
set dangling 0
set listing $::env(CHECK_RESULT).annotation
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    puts $result "UNREAD annotation line '$name'"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net] > 0} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] +
                     [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
  }
  if {$loads > 0} {
    incr loaded
    if {$loaded <= 10} {
      puts $result "UNANNOTATED $name"
    }
  } else {
    incr dangling
  }
}
puts $result "ANNOTATION loaded_unannotated $loaded dangling_unannotated $dangling"

# DOMAINS
if {$mode eq "shift"} {
  set domains {scan_clk scan_clk}
} elseif {$mode eq "low"} {
  set domains {core_clk core_clk hclk hclk ls_clk ls_clk_uhbr10 tp_clk tp_clk_gen3}
} else {
  set domains {core_clk core_clk hclk hclk ls_clk ls_clk_uhbr20 tp_clk tp_clk_gen4}
}

# MEASUREMENT
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name=~fakeregfile*"] -filter "name==wclk||name==rclk"]

proc measure {kind} {
  foreach {clock source} $::domains {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      puts $::result "UNREAD clock $clock is not defined in mode $::mode"
      continue
    }
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      dict set sinks [get_full_name $pin] register
    }
    set macros 0
    foreach pin $::macro_pins {
      set names {}
      foreach item [get_property $pin clocks] {
        lappend names [get_name $item]
      }
      if {$clock in $names} {
        dict set sinks [get_full_name $pin] macro
        incr macros
      }
    }

    set earliest ""
    set latest ""
    set unread 0
    dict for {name role} $sinks {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unread
        if {$unread <= 5} {
          puts $::result "UNREAD arrival at $name ($arrival)"
        }
        continue
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $name
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set latest_pin $name
      }
    }
    if {$earliest eq "" || $unread > 0} {
      puts $::result "UNREAD $kind $clock has $unread sinks without an arrival out of [dict size $sinks]"
      continue
    }
    puts $::result [format "DOMAIN %s %s source %s sinks %d macros %d earliest_ps %.1f latest_ps %.1f skew_ps %.1f earliest_pin %s latest_pin %s" \
      $kind $clock $source [dict size $sinks] $macros $earliest $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
  }
}

# FORWARDED CLOCKS
# Port registers are the clock pins that launch to, or capture from, the
# ports of the forwarded clock's interface, found from the timed paths. Each
# path is read with one start or end, so the counts follow the registers.
set forwarded {
  dp_ls_clk ls_clk {dp_lane*} {}
  tl_tp_clk tp_clk {tl_lane*_ready tl_credit_*} {tl_lane*_data* tl_lane*_valid}
}

proc register_clock_pin {pin} {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  set gate_pin [get_pins -quiet [get_full_name $cell]/GCLK]
  if {[llength $clock_pin] == 0 || [llength $gate_pin] > 0 || [get_property [get_lib_cells -of_objects $cell] is_memory]} {
    return ""
  }
  return [get_full_name $clock_pin]
}

proc port_register_pins {inputs outputs} {
  set pins {}
  if {[llength $inputs] > 0} {
    foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [register_clock_pin [$path_end pin]]
      if {$pin ne ""} {
        dict set pins $pin 1
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach path_end [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [lindex [[$path_end path] pins] 0]
      set pin [register_clock_pin $start]
      if {$pin ne ""} {
        dict set pins $pin 1
      }
    }
  }
  return [dict keys $pins]
}

proc port_clock_arrival {port clock} {
  with_output_to_variable text [list report_arrival [get_ports $port]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc measure_forwarded {kind} {
  foreach {port clock inputs outputs} $::forwarded {
    if {[llength [get_clocks -quiet $port]] == 0} {
      puts $::result "UNREAD forwarded clock $port is not defined in mode $::mode"
      continue
    }
    set pins [port_register_pins $inputs $outputs]
    if {[llength $pins] == 0} {
      puts $::result "UNREAD no port registers of $port"
      continue
    }
    set sum 0.0
    set unread 0
    foreach name $pins {
      set pin [get_pins $name]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        incr unread
        continue
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set arrival [port_clock_arrival $port $port]
    if {$unread > 0 || $arrival eq ""} {
      puts $::result "UNREAD forwarded $port: $unread port registers without an arrival, port arrival '$arrival'"
      continue
    }
    set mean [expr {$sum / [llength $pins]}]
    puts $::result [format "FORWARDED %s %s clock %s port_registers %d register_mean_ps %.1f port_ps %.1f difference_ps %.1f" \
      $kind $port $clock [llength $pins] $mean $arrival [expr {$arrival - $mean}]]
  }
}

# The targets are those of the tree itself and are judged without the 5%
# analysis derates of the constraints. The derated arrivals are read first,
# for information.
measure derated
if {$mode ne "shift"} {
  measure_forwarded derated
}
unset_timing_derate
measure nominal
if {$mode ne "shift"} {
  measure_forwarded nominal
}

puts $result "DONE $mode $corner"
close $result
