source flow/setup.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# FLOP SWAP
# Each plain flop becomes its scan twin under the same name. SDFH has only
# QN, like DFFHQN, so the data polarity is unchanged and the chains invert.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(R|L|SL)$} $master -> plain vt]} { continue }
  set name [$inst getName]
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster "[dict get $scan_flop_map $plain]_ASAP7_75t_$vt"]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "SCAN $swapped flops swapped for scan flops"
puts "SCAN [llength $kept] plain flops kept off the chains"
foreach name $kept {
  puts "SCAN kept $name"
}

# Flops with an asynchronous reset have no scan twin. Only reset
# synchronizers may use them, and they stay off the chains. Any other plain
# flop that was neither swapped nor kept by name would break the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF} $master] || [excluded [$inst getName]]} { continue }
  if {[string match DFFASRHQN* $master] && [regexp {sync[^.]*\.stage} [$inst getName]]} {
    puts "SCAN kept [$inst getName] (asynchronous reset)"
    continue
  }
  error "flop [$inst getName] ($master) has no scan twin"
}

# CLOCK GATES
# Register clock gates take scan_en, so that shift clocks every flop. The
# clock mux select gates keep SE low.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  if {[excluded [$inst getName]]} { continue }
  set se [$inst findITerm SE]
  if {[$se getNet] ne $scan_enable} {
    puts "SCAN [$inst getName] SE joined to scan_en"
    $se disconnect
    $se connect $scan_enable
  }
  incr gates
}
puts "SCAN $gates clock gates enabled by scan_en"

flow_hook after_scan_swap

save_stage -netlist
