# Power of the chip netlist at one bench run's activity

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built $::env(POWER_TREE_BUILT)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

# The dump holds the nets of the flat netlist, and each net's activity goes
# to every pin on it.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 4

# SRAM port pins and their nets, for the access count
foreach inst [get_cells -filter "ref_name=~RM_IHPSG13*"] {
  foreach pin [get_pins -of_objects $inst -filter "name=~?_CLK||name=~?_MEN||name=~?_REN||name=~?_WEN"] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    puts "sram_pin [get_full_name $inst] [get_property $pin name] [get_full_name $net]"
  }
}

# power of every instance
report_power -instances [get_cells *] -digits 4 > $::env(POWER_INSTANCES)

# Output and input nets of every cell, for the power by unit. Synthesis
# names most gates without their unit, so a gate takes the unit of the
# cells around it.
set cells [open $::env(POWER_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$net getName]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$net getName]
    }
  }
  puts $cells "[$inst getName] [[$inst getMaster] getName] out [join $outputs { }] in [join $inputs { }]"
}
close $cells
