source flow/settings.tcl

set mode   $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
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

# LAYOUT AND CONSTRAINTS
# The parasitics come first, as sign-off reads them, because the port budgets
# are placed against the clock arrivals of the layout.
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/dpin_$mode.sdc

# WORST PATH OF EACH CLOCK GROUP
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
