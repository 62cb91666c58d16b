# Read-back of the LEF abstract in the router

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set design $::env(VIEWS_DESIGN)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "views: no macro $design in $::env(VIEWS_LEF)"
}

set signal_pins 0
set supply_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}
if {$signal_pins != $::env(VIEWS_PORTS)} {
  error "views: macro $design has $signal_pins signal pins, the layout has $::env(VIEWS_PORTS) ports"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts "views: lef macro $design, $width by $height um, $signal_pins signal pins, $supply_pins supply pins"
