set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set out_dir $env(CONE_OUT)

# LIBRARIES
# Regular threshold voltage at the slow corner, with every cell barred but
# the spare cells' masters, so that each gate of the cone has a spare to go on.
foreach kind {INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${kind}_RVT_SS_nldm_*.lib*]
}
set_dont_use *
unset_dont_use $env(CONE_CELLS)

# CONE
read_rtl -top $env(CONE_TOP) $env(CONE_FILES)
synthesize

report_cell_usage > $out_dir/cone_cells.txt
write_netlist $out_dir/cone.v
