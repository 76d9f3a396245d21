source flow/setup.tcl

set block   [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M8 and M9 form the block's supply pins. M7 carries a strap under each M9
# strap only to join M6 to M8, since both run east-west.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $pdn_strap_pitch_m5 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_strap_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $pdn_strap_pitch_top -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch $pdn_strap_pitch_m8  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch $pdn_strap_pitch_top -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the kit's cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# Dense M5 straps over each macro land on its M4 rails and meet the M6 straps.
# Two M7 pairs over each macro take its current straight up to M8. Without
# them it ran along the thin M6 straps from the M7 under the nearest M9 strap,
# up to 8 um away, and the drop at the macros broke the limit.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 4.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

# PINS CLEAR OF STRAPS
# A signal pin on the track of a strap of its own layer can't be reached
# past the strap's end. Such pins move along their edge to the nearest
# clear track.
proc strap_boxes {layer} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { continue }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc blocked {pin_box boxes clearance} {
  lassign $pin_box x1 y1 x2 y2
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 + $clearance && $x2 > $bx1 - $clearance && $y1 < $by2 + $clearance && $y2 > $by1 - $clearance} {
      return 1
    }
  }
  return 0
}

proc move_pins_clear {clearance track} {
  set moved 0
  foreach layer {M4 M5} {
    set boxes [strap_boxes $layer]
    set along [expr {$layer eq "M5" ? "0 2" : "1 3"}]
    foreach bterm [[ord::get_db_block] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set tech_layer [$box getTechLayer]
          if {[$tech_layer getName] ne $layer} { continue }
          set original [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {![blocked $original $boxes $clearance]} { continue }
          for {set step 1} {$step <= 40} {incr step} {
            set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $track}]
            set trial $original
            foreach index $along {
              lset trial $index [expr {[lindex $original $index] + $shift}]
            }
            if {![blocked $trial $boxes $clearance]} { break }
          }
          if {$step > 40} {
            error "no clear track near pin [$bterm getName]"
          }
          odb::dbBox_destroy $box
          odb::dbBox_create $pin $tech_layer {*}$trial
          incr moved
        }
      }
    }
  }
  return $moved
}

# pdngen cuts a strap back to its last via where it meets a pin, and the pins
# along the notch's south face left the top row under the notch fed from its
# west end only. The grid is built again until no pin has to move.
set clearance [expr {int(0.3 * [$block getDefUnits])}]
set track [expr {int(0.048 * [$block getDefUnits])}]
for {set round 1} {$round <= 4} {incr round} {
  pdngen
  set moved [move_pins_clear $clearance $track]
  puts "PDN grid $round: $moved pins moved clear of straps"
  if {$moved == 0} { break }
  pdngen -ripup
}
if {$moved > 0} {
  error "pins still meet straps after [expr {$round - 1}] grids"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

flow_hook after_pdn

save_stage
