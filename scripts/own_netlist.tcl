# Verilog of a layout database for simulation

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Bond pads (cover cells) and cells without a signal pin, such as pad
# fillers, corners and supply pads, have no function; the bond pads also
# have no simulation model.
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0 || [$master getType] eq "COVER"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "netlist: $removed cells without function left out"

write_verilog $::env(NETLIST_FILE)
