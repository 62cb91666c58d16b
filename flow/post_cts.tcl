# Timing repair behind the tree

# scan chains in clock leaf order
source [file join [file dirname [info script]] scan_order.tcl]

# The constraints are read again with the tree in place, so that the port
# delays follow the built clock latency.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source [file join [file dirname [info script]] func_reset.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins no earlier than the registers (sram_clock.tcl); the
# constraints are read again after it for their derates
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_balance
source $::env(CONSTRAINTS_SDC)
source [file join [file dirname [info script]] func_reset.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan enable: a branch of its own for the link domains, delay for the core
# scan_en has a minimum input delay of 0 ns against the core clock's pin,
# while the core's scan enables are clocked some 3 ns later, so every leaf
# of its buffer tree missed hold in the functional mode and the repair put
# two to four delay cells before each one (1,061 cells on the RTL with the
# load-condition gates). The link domains' scan enables and the gate of the
# clock gates' test enable are timed in shift alone, where the link domains
# take core_clk some 3.5 ns after its pin. Placement had mixed them into the
# same tree, so no one delay could stand at its root. They move to branches
# of their own from the pad, one for each polarity that the tree's
# inverters left them, and each root then gets its own chain of delay
# cells, one cell at a time while hold from scan_en is short and setup
# keeps 1 ns: the core's in the functional mode here, the branches' in
# shift below.
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

source [file join [file dirname [info script]] clock_source.tcl]

# Loads of the tree that no core_clk register or clock gate owns, with the
# polarity (0 or 1 inverters) at which they see scan_en
proc other_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend loads {*}[other_loads [output_net $inst] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
    } elseif {[$inst findITerm CLK] eq "NULL" || [clock_source $inst] ne "u_pad_core_clk"} {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

# Buffers and inverters left without loads, from the leaves up
proc remove_unloaded {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      incr removed [remove_unloaded [output_net [$iterm getInst]]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set out [output_net $inst]
    set loaded [expr {[llength [$out getBTerms]] > 0}]
    foreach load [$out getITerms] {
      if {[$load isInputSignal]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
  return $removed
}

# link branches from the pad
set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
source [file join [file dirname [info script]] static_trees.tcl]
release_static_tree $scan_en_net
set link_loads [other_loads $scan_en_net 0]
set core [$block getCoreArea]
foreach inverted {0 1} master {sg13g2_buf_8 sg13g2_inv_8} {
  set loads [lsearch -all -inline -index 1 $link_loads $inverted]
  if {[llength $loads] == 0} {
    continue
  }
  # The driver and its net take different names, because a netlist reader
  # refuses a cell and a wire of the same name.
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_en_branch_$inverted]
  # the pad stands outside the core, so its branch driver starts at the
  # nearest place inside and is legalized below
  lassign [[$block findInst u_pad_scan_en] getLocation] x y
  set x [expr {max([$core xMin], min([$core xMax] - 10000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 10000, $y))}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_en_link_$inverted]
  [$driver findITerm A] connect $scan_en_net
  [$driver findITerm [expr {$inverted ? "Y" : "X"}]] connect $net
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
}
set removed [remove_unloaded $scan_en_net]
puts "post_cts: [llength $link_loads] scan_en loads outside core_clk on their own branch, $removed cells left unloaded removed"

# planned trees on the link branches (static_trees.tcl)
foreach inverted {0 1} {
  set net [$block findNet scan_en_link_$inverted]
  if {$net ne "NULL"} {
    plan_static_tree $block $net 1
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_design

# delay chain for the core
proc core_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_en_branch_* [[$iterm getInst] getName]]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
set head [insert_buffer -load_pins [core_loads $scan_en_net] -buffer_cell sg13g2_dlygate4sd3_1 \
  -buffer_name scan_en_delay -net_name scan_en_delayed]
set chain_end [get_pins [get_full_name $head]/X]
set scan_en_delays 1
while {$scan_en_delays < 12} {
  set hold [lindex [find_timing_paths -from [get_ports scan_en] -through $chain_end -path_delay min -sort_by_slack] 0]
  set setup [lindex [find_timing_paths -from [get_ports scan_en] -through $chain_end -path_delay max -sort_by_slack] 0]
  if {[$hold slack] * 1e9 >= $::env(HOLD_SLACK_MARGIN) || [$setup slack] * 1e9 < 1.0} {
    break
  }
  set head [insert_buffer -load_pins [list [get_full_name $head]/A] -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name scan_en_delay -net_name scan_en_delayed]
  incr scan_en_delays
}
puts [format "post_cts: %d delay cells behind scan_en for the core, hold from it %.3f ns, setup %.3f ns" \
  $scan_en_delays [expr {[$hold slack] * 1e9}] [expr {[$setup slack] * 1e9}]]

# Setup repair on the failing paths alone (TREE_REPAIR_TOOL_ARGS)
if {![info exists ::env(TREE_REPAIR_TOOL_ARGS)]} {
  set ::env(TREE_REPAIR_TOOL_ARGS) {}
}
repair_timing_helper {*}$::env(TREE_REPAIR_TOOL_ARGS)
detailed_placement

# Hold in the scan and BIST modes, whose constraints stand beside this
# file in the stage input folder (scan_hold.tcl)
source [file join [file dirname [info script]] scan_hold.tcl]
all_mode_scenes [file dirname [info script]]
estimate_parasitics -placement

# delay chain for the link branches
# Timed over every mode and corner at once, which for these pins is shift.
# The chain stops at SCAN_EN_LINK_HOLD_MARGIN, above the test modes' hold
# margin by what the routed link trees add to their latency.
set branch_pins {}
foreach inverted {0 1} {
  set driver [$block findInst scan_en_branch_$inverted]
  if {$driver ne "NULL"} {
    lappend branch_pins scan_en_branch_$inverted/A
  }
}
set head [insert_buffer -load_pins $branch_pins -buffer_cell sg13g2_dlygate4sd3_1 \
  -buffer_name scan_en_link_delay -net_name scan_en_link_delayed]
set chain_end [get_pins [get_full_name $head]/X]
set link_delays 1
while {1} {
  estimate_parasitics -placement
  set hold [lindex [find_timing_paths -from [get_ports scan_en] -through $chain_end -path_delay min -sort_by_slack] 0]
  set setup [lindex [find_timing_paths -from [get_ports scan_en] -through $chain_end -path_delay max -sort_by_slack] 0]
  if {[$hold slack] * 1e9 >= $::env(SCAN_EN_LINK_HOLD_MARGIN) || [$setup slack] * 1e9 < 1.0 || $link_delays >= 12} {
    break
  }
  set head [insert_buffer -load_pins [list [get_full_name $head]/A] -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name scan_en_link_delay -net_name scan_en_link_delayed]
  incr link_delays
}
puts [format "post_cts: %d delay cells behind scan_en for the link branches, hold from it %.3f ns, setup %.3f ns" \
  $link_delays [expr {[$hold slack] * 1e9}] [expr {[$setup slack] * 1e9}]]
if {[$hold slack] < 0} {
  error "post_cts: scan_en into the link branches still misses hold by [format %.3f [expr {[$hold slack] * 1e9}]] ns"
}

all_mode_hold_repair $::env(TEST_MODE_HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
