source flow/settings.tcl

proc flow_hook {name} {
  if {[llength [info procs ::hook_$name]] > 0} {
    return [::hook_$name]
  }
  return {}
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Placement times the slow corner alone. From the clock tree on, the fast
# corner is loaded too, so that hold is repaired where it is shortest.
set corners {slow SS}
if {$::env(FLOW_NAME) in $fast_corner_stages} {
  set corners {slow SS fast FF}
  define_corners slow fast
}
foreach {corner pvt} $corners {
  set scope [expr {[llength $corners] > 2 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach kind $lib_kinds {
      # The newest issue of a view wins where the kit has two.
      read_liberty {*}$scope [lindex [lsort -decreasing [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${pvt}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
set flow_input $::env(FLOW_INPUT)
if {[file extension $flow_input] eq ".v"} {
  read_verilog $flow_input
  link_design $design
} else {
  read_db $flow_input
}

read_sdc $::env(FLOW_SDC)

# Only a typical view exists for the macros, so their arcs carry 10%.
foreach macro $macro_masters {
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
}

# PARASITICS
source $platform/setRC.tcl
# The kit's rules give M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $rail_m8_resistance
set_layer_rc -layer M9 -resistance $rail_m9_resistance

set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_SL]

set out_dir  $::env(FLOW_OUT)
set out_name $::env(FLOW_NAME)
file mkdir $out_dir

proc save_stage {args} {
  set base $::out_dir/$::out_name
  write_db $base.odb
  write_def $base.def
  if {"-netlist" in $args} {
    write_verilog $base.v
  }
}

flow_hook after_setup
