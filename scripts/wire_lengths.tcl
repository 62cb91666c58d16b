# Routed length and pin count of each signal net of a layout
#
# Inputs, from the environment, in the router's shell (PNR_EXE -exit):
#   WIRE_DB       routed database
#   WIRE_LENGTHS  output file: net name, routed length in um, pins
# A missing input, or a layout without routed signal nets, ends the
# script with status 1.

foreach name {WIRE_DB WIRE_LENGTHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "wire lengths: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(WIRE_DB)]} {
  puts "wire lengths: FAIL, cannot read $::env(WIRE_DB)"
  exit 1
}
read_db $::env(WIRE_DB)
set out [open $::env(WIRE_LENGTHS) w]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  puts $out "[$net getName] [expr {[$wire getLength] / 1000.0}] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
  incr routed
}
close $out
if {$routed == 0} {
  puts "wire lengths: FAIL, no routed signal net in $::env(WIRE_DB)"
  exit 1
}
puts "wire lengths: $routed routed signal nets"
