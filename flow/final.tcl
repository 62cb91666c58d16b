# Final report

# The final extraction takes the tools' own options too
if {[info exists ::env(EXTRACT_TOOL_ARGS)] && $::env(EXTRACT_TOOL_ARGS) ne ""} {
  rename extract_parasitics extract_parasitics_base
  proc extract_parasitics {args} {
    extract_parasitics_base {*}$args {*}$::env(EXTRACT_TOOL_ARGS)
  }
}

# port nets out of the final SPEF
source [file join [file dirname [info script]] port_parasitics.tcl]
rename write_spef write_spef_base
proc write_spef {file args} {
  write_spef_base {*}$args $file
  drop_port_parasitics $file
}

# One pin per signal port
# Each signal port has a pin on its bond pad and a second one on the pad
# cell's pin, and the router's checker refuses ports with two pins. The bond
# pad's, where the board connects, is kept. A supply port keeps a pin on each
# of its bond pads, since those are where the supply enters the chip.
set merged 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] < 2 || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set keep ""
  set keep_area -1
  foreach pin $pins {
    set area 0
    foreach box [$pin getBoxes] {
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    if {$area > $keep_area} {
      set keep $pin
      set keep_area $area
    }
  }
  foreach pin $pins {
    if {$pin ne $keep} {
      odb::dbBPin_destroy $pin
    }
  }
  incr merged
}
puts "final: $merged ports left with their bond pad pin alone"
