source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
set dp_inputs [get_ports dp_lane*]
set tl_inputs [get_ports {tl_lane*_ready tl_credit_*}]
set tl_outputs [get_ports {tl_lane*_data* tl_lane*_valid}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

if {$mode ne "shift"} {
  # DISPLAY LANES
  set ls_edge [at_mean_arrival ls_clk]
  set_input_delay {*}$ls_edge -max [expr {0.45 * $link_period}] $dp_inputs
  set_input_delay {*}$ls_edge -min 0 $dp_inputs

  # TRANSPORT LANES AND CREDITS
  set tp_edge [at_mean_arrival tp_clk]
  set_input_delay {*}$tp_edge -max [expr {0.40 * $link_period}] $tl_inputs
  set_input_delay {*}$tp_edge -min 0 $tl_inputs
  set_output_delay {*}$tp_edge -max [expr {0.40 * $link_period}] $tl_outputs
  set_output_delay {*}$tp_edge -min 0 $tl_outputs

  # AHB
  set ahb_edge [at_mean_arrival hclk]
  set_input_delay {*}$ahb_edge -max 1250 $ahb_inputs
  set_input_delay {*}$ahb_edge -min 0 $ahb_inputs
  set_output_delay {*}$ahb_edge -max 1250 $ahb_outputs
  set_output_delay {*}$ahb_edge -min 0 $ahb_outputs

  # hresetn rises just after a rising edge of hclk (AMBA 3 AHB-Lite Protocol
  # Specification, Reset), and the AHB front end takes it as a synchronous
  # reset, so it has the budget of the other AHB inputs with its hold check.
  set_input_delay {*}$ahb_edge -max 1250 [get_ports hresetn]
  set_input_delay {*}$ahb_edge -min 0 [get_ports hresetn]
}

# SCAN
if {$mode in {shift flow}} {
  set scan_edge [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_edge -max [expr {0.40 * $scan_period}] $scan_inputs
  set_input_delay {*}$scan_edge -min 0 $scan_inputs
  set_output_delay {*}$scan_edge -max [expr {0.40 * $scan_period}] $scan_outputs
  set_output_delay {*}$scan_edge -min 0 $scan_outputs
}

# The flow leaves the scan enable free, so shift paths from it are repaired too.
# scan_mode is static and stays untimed there, because as data it would run
# through the scan muxes into every clock tree.
if {$mode eq "flow"} {
  set_input_delay {*}$scan_edge -max [expr {0.40 * $scan_period}] [get_ports scan_en]
  set_input_delay {*}$scan_edge -min 0 [get_ports scan_en]
}
