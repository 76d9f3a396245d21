set handle [open $::env(VIEW_REPORT) w]

# TIMING VIEW
if {[info exists ::env(VIEW_LIB)]} {
  read_liberty $::env(VIEW_LIB)
  set name [file rootname [file tail $::env(VIEW_LIB)]]
  if {[llength [get_lib_cells -quiet $name/$::env(VIEW_CELL)]] != 1} {
    error "no cell $::env(VIEW_CELL) in library $name"
  }
  foreach port [get_lib_pins $name/$::env(VIEW_CELL)/*] {
    puts $handle "lib $name [get_name $port] [get_property $port direction]"
  }
}

# NETLIST
if {[info exists ::env(VIEW_NETLIST)]} {
  foreach path $::env(CELL_LIBS) {
    read_liberty $path
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(VIEW_CELL)
  puts $handle "netlist instances [llength [get_cells *]] ports [llength [get_ports *]]"
  foreach port [get_ports *] {
    puts $handle "port [get_full_name $port] [get_property $port direction]"
  }
  puts $handle "netlist scan_flops [llength [get_cells -quiet -filter {ref_name =~ SDFH*}]]"
}

puts $handle "end"
close $handle
