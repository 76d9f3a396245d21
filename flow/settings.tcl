set design        $::env(FLOW_DESIGN)   ;# dpin or dpin4, from make
set platform      $::env(PLATFORM_DIR)

# LIBRARIES
set vt_tags       {R L SL}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set lib_kinds     {SEQ INVBUF SIMPLE AO OA}
set fast_corner_stages {cts route eco}

# FLOORPLAN
set start_utilization 0.53
set aspect_ratio      1.6              ;# bounding box, east-west over north-south
set core_margin       1.08             ;# four rows
set notch_clearance   0.10             ;# rail overhang into the notch
set row_height        0.270
set site_width        0.054
set macro_halo        {2.16 1.08 1.08 1.08}  ;# west south east north, um
# Macro pins sit 12 nm inside the west edge on M4. An edge on a multiple of
# 0.432 um puts them under M5 tracks and keeps the edge on the site grid.
set macro_x_grid      0.432
set channel_utilization 0.60           ;# target fill of a queue channel
set channel_width_min   6.48
set notch_face_channel  8.10           ;# transport lane 0 runs down the notch's west face
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      24.0             ;# under the 30 um rule, with room for legalization

# A column's channel is sized by the logic of the unit that holds its queue
# (g_stream[k] or u_sdp_queue) and by these further units.
set channel_extra_units {u_sdp_queue {u_sdp_writer}}

# PINS
set pin_layer_vertical_edge   M4
set pin_layer_horizontal_edge M5
set pin_depth                 0.192
set pin_track_pitch           0.048
set pin_track_offset          0.012

# POWER
set pdn_strap_pitch_m5   5.4
set pdn_strap_pitch_m6   5.4
set pdn_strap_pitch_top  16.2
set pdn_strap_pitch_m8   8.1              ;# half the M9 pitch, to spread the macro current
set rail_m8_resistance   8.4e-3
set rail_m9_resistance   8.9e-3

# SCAN
set scan_chain_count     8
set scan_first_split     {core 4 ls 2 tp 1 hclk 1}
set scan_domain_roots    {core u_core_scan_mux ls u_ls_scan_mux tp u_tp_scan_mux hclk u_hclk_scan_mux}
set scan_flop_map        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage     {\.stage\[0\]}
# Flops that stay plain and off the chains: reset synchronizers and the clock
# mux select logic, whose clocks are the mux inputs.
set scan_exclude         {u_*_rst_sync.* u_ls_mux.* u_tp_mux.*}

# PLACEMENT
set place_density        0.62
set forwarded_clock_ports {dp_ls_clk tl_tp_clk}
set min_routing_layer    M2
set max_routing_layer    M7
set clock_min_layer      M4

# CLOCK TREE
set cts_buffer           BUFx12_ASAP7_75t_L
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_max_skew         80                ;# ps, the skew limit per domain
set cts_clock_layer      M5
# The ls tree's insertion follows where its mux and scan mux stand. Left to
# the placer they sit about 90 um east of the ls ports, which cost 35 ps at
# SS (run 018), so they go between the ls ports on the south edge and the
# middle of the west arm, where the ls sinks are. Each domain's trunk is
# then rebuilt from its scan mux after the first call, so that it no longer
# waits for the other trees: in dpin4 core and hclk gained about 12 ps each
# (run 020). Release 1.1 of dpin had neither, and its ls insertion reached
# 401.5 ps at SS (421.6 ps with the 5% derate) against 420 (run 022).
set clock_root_cells     {u_ls_mux.* u_ls_scan_mux.*}
set clock_root_ports     {ls_clk_uhbr20 ls_clk_uhbr10}
set clock_trunks         {u_ls_scan_mux u_core_scan_mux u_tp_scan_mux u_hclk_scan_mux}

# FORWARDED CLOCKS
# Each port, the input and output ports of its interface and the scan mux
# at the root of its tree. The port is tapped from the tree at the mean
# arrival of the interface's port registers.
set forwarded_clocks {
  dp_ls_clk {dp_lane*} {} u_ls_scan_mux.u_mux
  tl_tp_clk {tl_lane*_ready tl_credit_*} {tl_lane*_data* tl_lane*_valid} u_tp_scan_mux.u_mux
}
set forward_buffer_name {u_*_fwd_buf.*}   ;# the buffer of dpin_clock_buffer
set forward_window       10                ;# ps at placement, a third of sign-off's port register window
set forward_buffers {}
foreach size {x2 x3 x4 x5 x6f x8 x10 x12 x12f x16f} {
  foreach tag {R L} {
    lappend forward_buffers BUF${size}_ASAP7_75t_$tag
  }
}

# SPARE CELLS
# A square grid of pitch P leaves no point further than P / sqrt(2) from a
# grid point: 13.4 um at 19 um, and 9.9 um at 14 um over the control logic.
# The reach is checked to the far corner of each 1 um bin (0.71 um more)
# and aims 0.5 um inside 15 um, so the pitch must stay under 19.5 um.
set spare_pitch          19.0
set spare_control_pitch  14.0
set spare_control_units  {u_scheduler u_packetizer u_credit_sync}
set spare_search         4.0               ;# um round a grid point for the least crowded spot
set spare_reach          15.0              ;# um from a cell of the region to its nearest cluster
# Clusters are set out at global placement. Legalization, the clock trees
# and repair later moved cells up to 0.31 um further out (run 023), so the
# stage aims inside the reach by this margin.
set spare_reach_margin   0.5
# Five hold buffers of a macro input (0.4 um each) and a write or read
# register (1.35 um) beside each pin, with room for legalization.
set spare_pin_strip      4.32
set spare_fill_limit     20                ;# clusters added beyond the grid to close gaps
set spare_prefix         spare_
# Function, count and drive of the gates of one cluster, taken at regular
# threshold voltage. Two scan flops are in every cluster and a clock gate
# in every second one.
set spare_gates {
  inverter 2 x2
  buffer   1 x4
  nand2    2 x1
  nor2     2 x1
  aoi22    1 x1
  oai22    1 x1
  xor2     1 x1
}
set spare_vt             R
set spare_flops          2
set spare_clock_gate_every 2

# ROUTING
set hold_margin          10                ;# ps, sign-off read scan_in hold 1 ps below the flow at FF
set filler_masters       {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$tag
  }
}

# DERIVATIVES
# A cell that differs from dpin in its settings has a file of its own, read
# last so that its values win.
if {[file exists flow/settings_$design.tcl]} {
  source flow/settings_$design.tcl
}
