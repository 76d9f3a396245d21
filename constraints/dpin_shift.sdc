set mode shift
set constraints [file dirname [info script]]

source $constraints/clocks.tcl
source $constraints/ports.tcl
source $constraints/crossings.tcl
