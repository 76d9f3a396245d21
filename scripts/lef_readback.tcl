read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $::env(VIEW_CELL)]
if {$master eq "NULL"} {
  error "no macro $::env(VIEW_CELL) in $::env(VIEW_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set handle [open $::env(VIEW_REPORT) w]
puts $handle "size [um [$master getWidth]] [um [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $handle "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
  puts $handle "obs $layer_name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
puts $handle "end"
close $handle
