# Hand-off views of the final layout: abstract and netlists

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
set design [$block getName]

# LEF abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Physical cells
# Fill, decap, taps, end caps, pad fillers, corners and bond pads carry no
# function. Antenna diodes stay, since they load their nets.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP.*|PAD_SPACER|COVER.*)$} [$master getType]]} {
    if {[$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
}

# Netlists
write_verilog -include_pwr_gnd $views/${design}_physical.v
write_verilog -remove_cells $physical $views/$design.v

# Counts that the read-back compares
set all 0
set logical 0
foreach inst [$block getInsts] {
  incr all
  if {[[$inst getMaster] getName] ni $physical} {
    incr logical
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set counts [open $views/counts.txt w]
puts $counts "instances_physical $all"
puts $counts "instances_logical $logical"
puts $counts "signal_ports $signal_ports"
puts $counts "ports [llength [$block getBTerms]]"
puts $counts "physical_masters [lsort $physical]"
close $counts
puts "views: $all instances, $logical without physical cells, $signal_ports signal ports"
