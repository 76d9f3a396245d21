source flow/settings.tcl

# LIBRARIES
# One corner a session. With two corners loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach kind $lib_kinds {
    read_liberty [lindex [lsort -decreasing [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# MODEL
set name [file rootname [file tail $::env(VIEW_FILE)]]
write_timing_model -library_name $name -cell_name $design $::env(VIEW_FILE)
