# Timing ECO on the routed design

source [file join [file dirname [info script]] port_parasitics.tcl]

set block [ord::get_db_block]
if {![info exists ::env(EXTRACT_TOOL_ARGS)]} {
  set ::env(EXTRACT_TOOL_ARGS) {}
}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc routed_figures {rules} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules {*}$::env(EXTRACT_TOOL_ARGS)
  write_spef $::env(RESULTS_DIR)/5_2_eco.spef
  drop_port_parasitics $::env(RESULTS_DIR)/5_2_eco.spef
  read_spef $::env(RESULTS_DIR)/5_2_eco.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Worst slack into registers and macros. Paths that end at a port are left
# out, since no cell change in the core moves the board's side of them.
proc internal_slack {delay} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 200 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {![[$path_end pin] is_top_level_port]} {
      set worst [expr {min($worst, [$path_end slack])}]
    }
  }
  return $worst
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# A routing pass on the routed design must leave no violation: the router
# gives up on some after its last iteration and says so only in its
# report, which sign-off's deck then finds hours later.
# Routing violations left in a detailed route's report; the nets named in
# them lose their wires and are routed again from new guides, up to
# route_retries rounds, before the stage stops on what is left. From the
# second round on, the nets whose pins span the place of a violation lose
# theirs too, since a net routed again alone among the same neighbours can
# take the same path into the same fault. The recovery's route of some
# trial layouts left one or two spacing violations on TopMetal1, on which
# the stage stopped (run record "Wire estimates, the placement's buffers
# and the clock tree's power"); on one, a same-net spacing violation of a
# long net over an SRAM came back in two rounds of that net alone, and
# went in the second round with its 60 neighbours, clock nets among them
# (run record "Repair trees after routing").
set ::route_retries 3

proc route_violations {report stage} {
  if {![file readable $report]} {
    error "$stage: no routing violation report $report"
  }
  set input [open $report]
  set text [read $input]
  close $input
  set nets {}
  set places {}
  set number {(-?[0-9]+(?:\.[0-9]+)?)}
  foreach line [split $text "\n"] {
    if {[string match *srcs:* $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    } elseif {[string match *bbox* $line]} {
      # the router pads the numbers of some violation types with spaces
      if {![regexp "bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\)" $line -> x1 y1 x2 y2]} {
        error "$stage: unparsed violation place in $report: $line"
      }
      lappend places [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    }
  }
  return [list [regexp -all -line {^violation type:} $text] [lsort -unique $nets] $places]
}

# Nets whose pins' bounding box, widened by 5 um, holds one of the places
# (um), the clock tree's among them
proc route_nets_spanning {block places} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x_min [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - 5}]
    set x_max [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 5}]
    set y_min [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - 5}]
    set y_max [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 5}]
    foreach place $places {
      lassign $place x y
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

proc route_clean {report stage} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    lassign [route_violations $report $stage] violations nets places
    if {$violations == 0} {
      return
    }
    if {$round > $::route_retries || [llength $nets] == 0} {
      error "$stage: $violations routing violations left, see $report"
    }
    if {$round > 1} {
      set nets [lsort -unique [concat $nets [route_nets_spanning $block $places]]]
    }
    puts "$stage: $violations routing violations, round $round routes [llength $nets] nets again: [join [lrange $nets 0 19] { }][expr {[llength $nets] > 20 ? { ...} : {}}]"
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }
}

# Nets of new, resized or moved cells, and the given nets, lose their
# wires, so that the router takes them up again from the updated guides.
proc release_changed_nets {block before names} {
  set touched [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $place} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

set_propagated_clock [all_clocks]
routed_figures $rules

# every mode on the extracted wires (scan_hold.tcl), with the test modes'
# constraints from the stage input folder
source [file join [file dirname [info script]] scan_hold.tcl]
all_mode_scenes [file dirname [info script]] $::env(RESULTS_DIR)/5_2_eco.spef
all_mode_report "routed, before the ECO"
source [file join [file dirname [info script]] recover.tcl]
set setup_slack [internal_slack max]
set hold_slack [internal_slack min]
puts [format "eco: worst internal slack %.3f ns setup, %.3f ns hold" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]

# repair
# Hold is repaired whenever an end is short of the margin, not only when it
# is negative, because sign-off's fast corner reads hold up to 0.09 ns worse
# than this extraction (ECO_HOLD_MARGIN). Only the ends under the margin
# are buffered (ECO_HOLD_TOOL_ARGS).
if {![info exists ::env(ECO_HOLD_TOOL_ARGS)]} {
  set ::env(ECO_HOLD_TOOL_ARGS) {}
}
if {$setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_MARGIN)} {
  set before [cell_places $block]
  global_route -start_incremental
  repair_timing_helper -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_TOOL_ARGS)
  detailed_placement

  set touched [release_changed_nets $block $before {}]
  global_route -end_incremental
  puts "eco: [dict size $touched] nets rerouted"

  if {[dict size $touched] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    route_clean $::env(REPORTS_DIR)/5_eco_drc.rpt eco
    routed_figures $rules
  }
}

# Slew into the macros after routing
# The SRAMs' inputs have the tightest slew limit in the design (0.595 ns
# at the slow corner). The repairs before routing keep SLEW_MARGIN of each
# limit on estimated wires, but the router can take a net well past its
# estimate: on one layout an SRAM BIST address net ran 903 um where the
# release layout's ran 400, and sign-off read 0.614 ns at the pin (run
# record "Wire estimates, the placement's buffers and the clock tree's
# power"). The driver of each net into a macro's data, address or control
# input whose slew on the extraction is over the limit less SLEW_MARGIN
# is sized up one step in its family (buffer or inverter), or where it has
# no larger size gets a buffer before the pin; the changed nets are routed
# again and extracted, up to two rounds. A net that still misses stops the
# stage, and so does a report line that does not parse.
proc macro_slew_misses {block keep} {
  set report [file join $::env(REPORTS_DIR) 5_eco_macro_slew.rpt]
  set seen [dict create]
  set misses {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"
          || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      report_check_types -max_slew -net [$net getName] -digits 4 > $report
      set input [open $report]
      set text [read $input]
      close $input
      if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> pin limit slew]} {
        error "eco: no slew line for net [$net getName] in $report"
      }
      if {$slew > $limit * (1.0 - $keep / 100.0)} {
        lappend misses [list $net $pin $slew $limit]
      }
    }
  }
  puts "eco: [dict size $seen] nets into macro inputs read, [llength $misses] over the limit less $keep%"
  return $misses
}

proc macro_slew_fix {block misses} {
  set pins {}
  foreach miss $misses {
    lassign $miss net pin slew limit
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    set larger ""
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] && $size < 16} {
      set larger [[ord::get_db] findMaster sg13g2_${kind}_[expr {$size * 2}]]
    }
    if {$larger ne "" && $larger ne "NULL"} {
      puts [format "eco: %s at %.3f ns of %.3f, driver %s sized to %s" $pin $slew $limit \
        [[$driver getInst] getName] [$larger getName]]
      [$driver getInst] swapMaster $larger
    } else {
      puts [format "eco: %s at %.3f ns of %.3f, buffer before the pin (driver %s)" $pin $slew $limit $master]
      insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 -buffer_name macro_slew -net_name macro_slew_net
    }
  }
}

set_mode func
set_scene slow
for {set round 1} {1} {incr round} {
  set misses [macro_slew_misses $block $::env(SLEW_MARGIN)]
  if {[llength $misses] == 0} {
    break
  }
  if {$round > 2} {
    error "eco: [llength $misses] nets into macro inputs still over their slew limit less $::env(SLEW_MARGIN)%"
  }
  set before [cell_places $block]
  global_route -start_incremental
  macro_slew_fix $block $misses
  detailed_placement
  set touched [release_changed_nets $block $before {}]
  global_route -end_incremental
  puts "eco: macro slew round $round, [dict size $touched] nets rerouted"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  route_clean $::env(REPORTS_DIR)/5_eco_drc.rpt eco
  routed_figures $rules
  read_spef -name routed $::env(RESULTS_DIR)/5_2_eco.spef
  set_mode func
  set_scene slow
}

# Antennas after the routes of the recovery and the ECO
# A route that takes nets again can break antenna rules that the global
# route's repair had met: on the candidate layout after release 1.2 the
# ECO's routes left eight planned tree nets over their ratios (up to 330
# against 200, on Metal3 and Metal4), which the flow only reported and
# sign-off's antenna check failed on (run record "Clock tree cells, SRAM
# clock pins and slew into the macros"). The router's antenna repair and
# a route follow, up to three rounds, and the stage stops on what is left.
proc antenna_clean {stage report} {
  for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $report]
    if {![string is integer -strict $violations]} {
      error "$stage: the antenna check returned '$violations'"
    }
    if {$violations == 0} {
      return [expr {$round > 1}]
    }
    if {$round > 3} {
      error "$stage: $violations nets over their antenna ratios after three repairs, see $report"
    }
    puts "$stage: $violations nets over their antenna ratios, repair round $round"
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    route_clean $::env(REPORTS_DIR)/5_eco_drc.rpt $stage
  }
}
if {[antenna_clean eco $::env(REPORTS_DIR)/eco_antennas.log]} {
  routed_figures $rules
  set_mode func
  set_scene slow
}

orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
