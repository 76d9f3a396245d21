# PERIODS
set core_period 1000
set hclk_period 2500
set fast_link_period 1600              ;# ls_clk_uhbr20, tp_clk_gen4
set slow_link_period 3200              ;# ls_clk_uhbr10, tp_clk_gen3
set scan_period 10000

if {$mode eq "low"} {
  set link_period $slow_link_period
  set ls_source ls_clk_uhbr10
  set tp_source tp_clk_gen3
} else {
  set link_period $fast_link_period
  set ls_source ls_clk_uhbr20
  set tp_source tp_clk_gen4
}

# CORE AND FABRIC
if {$mode ne "shift"} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name hclk -period $hclk_period [get_ports hclk]
}

# LINK CLOCK SOURCES
# Both sources of each mux are defined in every mode, because the select
# synchronizers inside the mux run on them even in shift.
create_clock -name ls_clk_uhbr20 -period $fast_link_period [get_ports ls_clk_uhbr20]
create_clock -name ls_clk_uhbr10 -period $slow_link_period [get_ports ls_clk_uhbr10]
create_clock -name tp_clk_gen4 -period $fast_link_period [get_ports tp_clk_gen4]
create_clock -name tp_clk_gen3 -period $slow_link_period [get_ports tp_clk_gen3]

# SCAN CLOCK
if {$mode in {shift flow}} {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
}

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift holds scan mode, so every scan mux passes scan_clk alone.
  set_case_analysis 1 [get_ports scan_mode]
  # Shift holds the scan enable, so every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "flow"} {
  # Functional modes hold scan mode off, so every scan mux passes its functional clock.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional modes hold the scan enable off, so every flop takes its functional input.
  set_case_analysis 0 [get_ports scan_en]
}

# LINK RATE
# An unused mux input is blocked by holding its ICG enable at 0. Holding the
# used gate's enable at 1 instead would stop its rising edges in the timer.
# The used gate keeps the enable setup and hold checks of its library cell,
# which nothing here disables ("Clock gating timing checks: ICG setup and
# hold windows", section 3).
if {$mode eq "low"} {
  # At low rate the ls mux passes ls_clk_uhbr10 alone.
  set_case_analysis 0 [get_pins u_ls_mux.u_gate_high.u_icg/ENA]
  # At low rate the tp mux passes tp_clk_gen3 alone.
  set_case_analysis 0 [get_pins u_tp_mux.u_gate_high.u_icg/ENA]
} elseif {$mode ne "shift"} {
  # At high rate the ls mux passes ls_clk_uhbr20 alone.
  set_case_analysis 0 [get_pins u_ls_mux.u_gate_low.u_icg/ENA]
  # At high rate the tp mux passes tp_clk_gen4 alone.
  set_case_analysis 0 [get_pins u_tp_mux.u_gate_low.u_icg/ENA]
}

# MUXED LINK CLOCKS
if {$mode ne "shift"} {
  # The ls link clock, generated at the glitch-free mux output from the selected source.
  create_generated_clock -name ls_clk -source [get_ports $ls_source] -master_clock $ls_source \
    -combinational [get_pins u_ls_mux.u_out_or/Y]
  # The transport clock, generated at the glitch-free mux output from the selected source.
  create_generated_clock -name tp_clk -source [get_ports $tp_source] -master_clock $tp_source \
    -combinational [get_pins u_tp_mux.u_out_or/Y]

  # FORWARDED CLOCKS
  # The display engine launches the dp lanes on this copy of ls_clk.
  create_generated_clock -name dp_ls_clk -source [get_pins u_ls_mux.u_out_or/Y] -master_clock ls_clk \
    -combinational [get_ports dp_ls_clk]
  # The transport layer times the tl lanes and credit returns on this copy of tp_clk.
  create_generated_clock -name tl_tp_clk -source [get_pins u_tp_mux.u_out_or/Y] -master_clock tp_clk \
    -combinational [get_ports tl_tp_clk]
}

# FORWARDED CLOCKS IN SHIFT
if {$mode eq "shift"} {
  # The forwarded ports are tapped behind the scan muxes, so in shift they carry scan_clk.
  create_generated_clock -name dp_ls_clk -source [get_ports scan_clk] -master_clock scan_clk \
    -combinational [get_ports dp_ls_clk]
  # The forwarded ports are tapped behind the scan muxes, so in shift they carry scan_clk.
  create_generated_clock -name tl_tp_clk -source [get_ports scan_clk] -master_clock scan_clk \
    -combinational [get_ports tl_tp_clk]
}

# SCAN AGAINST FUNCTIONAL CLOCKS
if {$mode eq "flow"} {
  # The flow leaves scan_mode free, so scan_clk and each functional clock share the scan muxes.
  # They never run together through one mux, so they are physically exclusive.
  set_clock_groups -physically_exclusive -group scan_clk \
    -group {core_clk hclk ls_clk tp_clk dp_ls_clk tl_tp_clk}
}

# UNCERTAINTY
set periods [dict create \
  ls_clk_uhbr20 $fast_link_period ls_clk_uhbr10 $slow_link_period \
  tp_clk_gen4 $fast_link_period tp_clk_gen3 $slow_link_period]
if {$mode ne "shift"} {
  dict set periods core_clk $core_period
  dict set periods hclk $hclk_period
  dict set periods ls_clk $link_period
  dict set periods tp_clk $link_period
  dict set periods dp_ls_clk $link_period
  dict set periods tl_tp_clk $link_period
}
if {$mode in {shift flow}} {
  dict set periods scan_clk $scan_period
}
if {$mode eq "shift"} {
  dict set periods dp_ls_clk $scan_period
  dict set periods tl_tp_clk $scan_period
}
dict for {clock period} $periods {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their own delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PROPAGATION
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
