# Clock pad of a register or clock gate

# The walk follows the functional clock back through buffers, clock gates
# and the scan clock muxes (their A0 input) to the pad cell.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [$driver getName]
    }
    set input [expr {[string match sg13g2_slgcp* $master] ? "CLK" : [string match sg13g2_mux2* $master] ? "A0" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}
