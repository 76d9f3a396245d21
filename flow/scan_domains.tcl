# CLOCK DOMAINS
# A flop belongs to the domain of the scan mux that its clock comes from,
# through any clock gates on the way.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { break }
    foreach {domain root} $::scan_domain_roots {
      if {[string match $root.* [$driver getName]]} {
        return $domain
      }
    }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  error "no scan domain for [$inst getName]"
}
