# Port nets out of the extracted parasitics
#
# The extraction lumps the metal of each bond pad and its pad cell's pin,
# about 1.6 pF, onto the port net, where the timing constraints already
# give the board's driver and load. Those nets are dropped from the SPEF, so
# that the timer sees them as sign-off's extraction does, with pin loads
# alone.
proc drop_port_parasitics {spef} {
  set input [open $spef]
  set output [open $spef.new w]
  set block {}
  set dropped 0
  while {[gets $input line] >= 0} {
    if {$block eq {} && ![string match {\*D_NET *} $line]} {
      puts $output $line
      continue
    }
    lappend block $line
    if {[string match {\*END*} $line]} {
      if {[string match {*bondpad_*} $block]} {
        incr dropped
      } else {
        puts $output [join $block \n]
      }
      set block {}
    }
  }
  close $input
  close $output
  file rename -force $spef.new $spef
  puts "port_parasitics: $dropped port nets dropped from [file tail $spef]"
}
