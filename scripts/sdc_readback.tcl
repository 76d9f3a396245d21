source flow/settings.tcl

set corner $::env(READBACK_CORNER)
set role   $::env(READBACK_ROLE)
set sdc    $::env(READBACK_SDC)
set report [open $::env(READBACK_REPORT) w]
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

# ROUTED NETLIST AND PARASITICS
read_verilog $::env(READBACK_NETLIST)
link_design $design
read_spef $::env(READBACK_SPEF)
puts "READBACK constraints begin"

# PROJECT CONSTRAINTS
# Read as sign-off reads them: the tree is built, every clock is propagated
# afterwards, and the parasitics are read again, because a load set after an
# arrival was asked for does not reach the nets' reduced models.
if {$role eq "project"} {
  set ::clock_tree_built 1
  source $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $::env(READBACK_SPEF)
}

# HAND-OFF CONSTRAINTS
# The file is read one command at a time. Only SDC commands may stand in it,
# at the head of a command, after a semicolon or in brackets, and every line
# must belong to a comment or a command that was read without error. The session must not
# see the sign-off procedures, and nothing may be sourced.
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_sense set_sense set_propagated_clock set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_timing_derate set_driving_cell set_drive
  set_load set_input_transition set_fanout_load set_port_fanout_number set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_data_check set_max_transition set_max_capacitance set_max_fanout
  set_min_pulse_width set_max_time_borrow set_clock_gating_check set_ideal_network
  set_ideal_latency set_ideal_transition group_path set_operating_conditions set_units
  set_wire_load_model set_wire_load_mode set_max_area
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
if {$role eq "handoff"} {
  if {[llength [glob -nocomplain $::env(READBACK_HIDDEN)/*]]} {
    error "the sign-off procedures are visible in this session"
  }
  rename source ::readback_source
  proc source {args} {
    error "source $args: a hand-off file sources nothing"
  }

  set handle [open $sdc]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set command {}
  set number 0
  set read 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      set first $number
    }
    append command $line "\n"
    if {![info complete $command]} continue
    set text [string trim $command]
    set command {}
    if {$text eq "" || [string index $text 0] eq "#"} continue

    # Brackets inside braces are parts of names.
    set bare $text
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    set names [lindex [regexp -inline {^\S+} $bare] 0]
    foreach {match name} [regexp -all -inline {[\[;]\s*([^\s\];#][^\s\];]*)} $bare] {
      lappend names $name
    }
    set unknown {}
    foreach name $names {
      if {$name ni $sdc_commands} {
        lappend unknown $name
      }
    }
    if {[llength $unknown]} {
      puts $report "unknown $first [join $unknown ,]"
      continue
    }
    if {[catch {uplevel #0 $text} message]} {
      puts $report "failed $first [string map {\n { }} $message]"
      continue
    }
    incr read
  }
  if {$command ne ""} {
    puts $report "unread $first"
  }
  puts $report "commands $read"
  rename source {}
  rename ::readback_source source

  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
puts "READBACK constraints end"

# PORT GROUPS
set groups [dict create \
  dp_inputs   [list -from [get_ports dp_lane*]] \
  tl_inputs   [list -from [get_ports {tl_lane*_ready tl_credit_*}]] \
  tl_outputs  [list -to [get_ports {tl_lane*_data* tl_lane*_valid}]] \
  ahb_inputs  [list -from [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]] \
  ahb_outputs [list -to [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]] \
  scan_inputs [list -from [get_ports scan_in*]] \
  scan_outputs [list -to [get_ports scan_out*]] \
  resets      [list -from [get_ports {core_rst_n hresetn ls_rst_n tp_rst_n}]] \
  all         {}]
dict for {group selection} $groups {
  foreach {check delay} {setup max hold min} {
    set worst none
    foreach end [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $report "group $group $check [expr {$worst eq "none" ? $worst : [format %.3f $worst]}]"
  }
}

# The timer's own account of the constraints, for a comparison of the two.
write_sdc -no_timestamp -digits 6 $::env(READBACK_REPORT).sdc
puts $report "end"
close $report
