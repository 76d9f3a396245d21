set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_OUT)
set lib_dir    $env(PLATFORM_DIR)/lib/NLDM
set lef_dir    $env(PLATFORM_DIR)/lef
set threads    $env(THREADS)

set_thread_count $threads

# LIBRARIES
# Slow corner only. RVT is read first, so that its units and its flops lead.
# LVT and SLVT twins join on late paths. SLVT is barred below for sequential
# cells and clock buffers, which keeps its share of cells under 35%.
foreach vt {RVT LVT SLVT} {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $env(SYNTH_MACROS) {
  read_lef -library $lef_dir/$macro.lef
}

# CELLS
# Plain flops are limited to DFFHQNx1..x3, the ones with a scan twin (SDFH).
# DFFASRHQNx1 stays for the reset synchronizers and the clock mux selects,
# which never join a chain. Scan flops and clock gates are placed later or by hand.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* \
                   SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* \
                   DFF*_SL BUF*_SL CKINV*_SL]
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# RTL
# The design file's defines choose the cell (dpin4 for four streams).
set defines {}
foreach assignment $env(SYNTH_DEFINES) {
  lappend defines -define $assignment
}
read_rtl -top $top {*}$defines $env(SYNTH_FILES)

# The lane FIFO and the packer buffers are flop arrays by design.
set_memory_limit 65536

# REGISTERS
# Registers keep their RTL names and polarity, so that the sign-off RTL check
# and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the sign-off helper and their own pieces.
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# HAND-PLACED CELLS
# Clock gates, clock mux cells and forwarded clock buffers come from the
# wrappers and are named by the constraints, so they stay as instantiated.
set hand_placed [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
foreach pattern {*u_out_or *_fwd_buf* *u_mux} {
  set hand_placed [concat $hand_placed [get_cells -hierarchical -quiet $pattern]]
}
if {[llength $hand_placed] > 0} {
  set_dont_touch $hand_placed
}

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/$top.v
