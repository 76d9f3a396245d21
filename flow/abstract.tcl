source flow/settings.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

# NOTCH
# The obstructions over the notch keep the block's own router out of the
# transport layer's quarter. They are dropped in this session only, so that
# the abstract leaves that quarter open to the top. The rails of the rows
# along the notch's faces still reach up to the notch clearance into it.
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "VIEWS $dropped notch obstructions dropped"
if {$dropped == 0} {
  error "no obstruction over the notch"
}

# ABSTRACT
write_abstract_lef $views/$design.lef

# NETLIST
# Fillers, decaps and taps have no Liberty cell, so the netlist leaves them
# out and links against the timing libraries alone. The DEF and GDS keep them.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $views/$design.v
