# Area recovery on the routed design, ahead of the hold repair (eco.tcl)

# Timing-driven placement buffers nets for the timing that it estimates
# then, and most of those buffers end on paths with several nanoseconds to
# spare once the design is routed (run record "Repair buffers by cause").
# A repair buffer goes when every path through its driver keeps the
# recovery margin of setup slack in every mode, every path through the
# buffer keeps the hold margin plus the buffer's own delay, and the merged
# net stays within the fanout limit and half its driver's load table.
# Cells on paths with that margin are then sized down. Moved and changed
# cells are legalized and their nets routed again.

set block [ord::get_db_block]
set setup_keep $::env(RECOVER_SETUP_MARGIN)
set hold_keep [expr {$::env(ECO_HOLD_MARGIN) + $::env(RECOVER_BUFFER_DELAY)}]
set fanout_limit $::env(REPAIR_MAX_FANOUT)

proc recover_nets {inst} {
  set in "NULL"
  set out "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  return [list $in $out]
}

proc recover_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Load of a net in fF from its pins' spread: 0.25 fF a micron of wire and
# 6 fF a pin, as the planned trees count it
proc recover_load_ff {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  return [expr {$length * 0.25 + 6.0 * [llength $iterms]}]
}

# Repair buffers whose merged net keeps the fanout limit and half of its
# driver's load table (300 fF a unit of drive in the kit's tables), one a
# net so that each figure holds for the net as it will be
proc recover_candidates {block fanout_limit} {
  set candidates {}
  set used [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(rebuffer|fanout|load_slew|max_cap|split)[0-9]} $name]} {
      continue
    }
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    lassign [recover_nets $inst] in out
    if {$in eq "NULL" || $out eq "NULL" || [$in isDoNotTouch] || [$out isDoNotTouch]} {
      continue
    }
    if {[llength [$out getBTerms]] > 0 || [llength [$in getBTerms]] > 0} {
      continue
    }
    if {[dict exists $used [$in getName]] || [dict exists $used [$out getName]]} {
      continue
    }
    set driver [$in getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_master [[$driver getInst] getMaster]
    if {[string match sg13g2_IOPad* [$driver_master getName]] || [$driver_master isBlock]
        || ![regexp {_([0-9]+)$} [$driver_master getName] -> drive]} {
      continue
    }

    set loads [recover_loads $out]
    set merged $loads
    foreach iterm [recover_loads $in] {
      if {[$iterm getInst] ne $inst} {
        lappend merged $iterm
      }
    }
    if {[llength $merged] > $fanout_limit} {
      continue
    }
    set clocked 0
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *gcp* [$master getName]]} {
        set clocked 1
      }
    }
    set load_ff [recover_load_ff [concat $merged [list $driver]]]
    if {$clocked || $load_ff > 0.5 * 300 * $drive} {
      continue
    }

    # The driver slows by about 10 ps a fF of added load at unit drive
    # (the kit's weakest gates at the slow corner).
    set slower [expr {max(0.0, $load_ff - [recover_load_ff [concat [recover_loads $in] [list $driver]]]) * 0.010 / $drive}]

    set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set output_pin [get_pins -quiet "$name/X"]
    if {$driver_pin eq "" || $output_pin eq ""} {
      continue
    }
    lappend candidates [list $name $driver_pin $output_pin $slower [$in getName] [$out getName]]
    dict set used [$in getName] 1
    dict set used [$out getName] 1
  }
  return $candidates
}

# worst slack of a pin in the scene, "" where no path passes
proc recover_slack {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Setup is judged at the driver, with the delay that the merged load adds
# there, and hold at the buffer, whose delay the path loses, in every mode
# at both corners (the scenes of scan_hold.tcl).
set removed_nets {}
set removed 0
for {set round 1} {$round <= 3} {incr round} {
  set candidates [recover_candidates $block $fanout_limit]
  set fails [dict create]
  foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast
      capture capture_slow capture capture_fast bist bist_slow bist bist_fast} {
    set_mode $mode
    set_scene $scene
    foreach candidate $candidates {
      lassign $candidate name driver_pin output_pin slower
      set setup [recover_slack $driver_pin slack_max]
      set hold [recover_slack $output_pin slack_min]
      if {($setup ne "" && $setup < $setup_keep + $slower) || ($hold ne "" && $hold < $hold_keep)} {
        dict set fails $name 1
      }
    }
  }
  set_mode func
  set_scene slow
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate name driver_pin output_pin slower in out
    if {![dict exists $fails $name]} {
      lappend chosen $name
      lappend removed_nets $in $out
    }
  }
  puts "recover: round $round, [llength $candidates] candidates, [llength $chosen] repair buffers removed"
  if {[llength $chosen] == 0} {
    break
  }

  if {$round == 1} {
    set before [cell_places $block]
    global_route -start_incremental
  }
  # An empty list would take out every buffer, the clock tree's too.
  remove_buffers {*}$chosen
  incr removed [llength $chosen]
}

# sizing on paths that keep the margin
if {![info exists before]} {
  set before [cell_places $block]
  global_route -start_incremental
}
repair_timing -recover_power 100 -setup_margin $setup_keep -match_cell_footprint
detailed_placement

# Nets that lost a buffer, and nets of resized or moved cells, are routed
# again from the updated guides (release_changed_nets, eco.tcl).
set touched [release_changed_nets $block $before $removed_nets]
global_route -end_incremental
puts "recover: $removed repair buffers removed, [dict size $touched] nets rerouted"
detailed_route -output_drc $::env(REPORTS_DIR)/5_recover_drc.rpt -verbose 1
route_clean $::env(REPORTS_DIR)/5_recover_drc.rpt recover

# extraction for the hold repair that follows, in every mode
routed_figures $::env(PLATFORM_DIR)/rcx_patterns.rules
read_spef -name routed $::env(RESULTS_DIR)/5_2_eco.spef
all_mode_report "routed, after the recovery"
