proc fail {message} {
    puts "shift_power: FAIL $message"
    exit 1
}

# INPUTS
foreach name {SHIFT_LIBS SHIFT_TOP SHIFT_NETLIST SHIFT_SPEF SHIFT_SDC SHIFT_HELD_CLOCKS SHIFT_SAIF SHIFT_OUT
              SHIFT_MIN_ANNOTATED SHIFT_INSTANCES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach name {SHIFT_NETLIST SHIFT_SPEF SHIFT_SDC SHIFT_SAIF} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        fail "no file $::env($name) ($name)"
    }
}
set out $::env(SHIFT_OUT)
file delete -force $out.power.txt $out.instances.txt $out.checks.txt

# LIBRARIES AND LAYOUT
foreach lib $::env(SHIFT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SHIFT_NETLIST)
link_design $::env(SHIFT_TOP)
read_spef $::env(SHIFT_SPEF)

# Every driver with a load must have its parasitics from this layout's SPEF.
sta::redirect_file_begin $out.parasitics.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set file [open $out.parasitics.txt]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text]} {
    fail "no parasitic annotation figure in $out.parasitics.txt"
}
set unannotated_drivers 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "driver $name of $out.parasitics.txt not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated_drivers
        lappend loaded_drivers $name
    }
}
if {$unannotated_drivers > 0} {
    fail "$unannotated_drivers loaded drivers without parasitics, first [lindex $loaded_drivers 0]"
}

# CONSTRAINTS
read_sdc $::env(SHIFT_SDC)
if {[get_clocks -quiet scan_clk] eq ""} {
    fail "the constraints define no scan_clk"
}

# The tester holds the functional clock ports still. The tool takes the
# activity of a clock pin from its clock and not from the simulation, so these
# clocks are removed here, or the power of the clock mux select logic would be
# counted at their functional rates.
foreach clock $::env(SHIFT_HELD_CLOCKS) {
    if {[get_clocks -quiet $clock] eq ""} {
        fail "the constraints define no clock $clock"
    }
    delete_clock [get_clocks $clock]
}

# ACTIVITY
read_saif -scope tb_shift_power/dut $::env(SHIFT_SAIF)
sta::redirect_file_begin $out.annotation.txt
report_activity_annotation -report_unannotated
sta::redirect_file_end
set annotated 0
set unannotated 0
set in_list 0
set unconnected 0
set missed_clock_pins {}
set file [open $out.annotation.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^(vcd|saif|user|unannotated)\s+(\d+)$} [string trim $line] -> origin count]} {
        if {$origin eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    } elseif {[string match "Unannotated pins:*" $line]} {
        set in_list 1
    } elseif {$in_list && [string trim $line] ne ""} {
        set pin [get_pins -quiet [string trim $line]]
        if {$pin eq ""} {
            continue
        }
        if {[get_property $pin clocks] ne ""} {
            lappend missed_clock_pins [string trim $line]
        }
        if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
            incr unconnected
        }
    }
}
close $file
set total [expr {$annotated + $unannotated}]
if {$total == 0} {
    fail "no pin activity figures in $out.annotation.txt"
}

# A clock pin is any pin that a clock reaches, from the port through the
# trees to the register and register file clock pins.
set clock_pins 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin clocks] ne ""} {
        incr clock_pins
    }
}
set share [expr {100.0 * $annotated / $total}]
set checks [open $out.checks.txt w]
puts $checks "pins $total annotated $annotated unannotated $unannotated share [format %.3f $share]"
puts $checks "clock_pins $clock_pins unannotated [llength $missed_clock_pins]"
puts $checks "unannotated_drivers $unannotated_drivers"
puts $checks "unconnected_pins $unconnected"
close $checks
if {$share < $::env(SHIFT_MIN_ANNOTATED)} {
    fail "[format %.2f $share]% of $total pins annotated, at least $::env(SHIFT_MIN_ANNOTATED)% needed"
}
if {[llength $missed_clock_pins] > 0} {
    fail "[llength $missed_clock_pins] clock pins without activity, first [lindex $missed_clock_pins 0]"
}

# POWER
report_power -digits 6 > $out.power.txt
if {$::env(SHIFT_INSTANCES)} {
    report_power -instances [get_cells *] -digits 6 > $out.instances.txt
}
puts "shift_power: done [format %.2f $share]% of $total pins annotated"
