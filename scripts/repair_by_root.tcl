# Repair buffers of a layout by cause
#
# Inputs, from the environment, in the router's shell (PNR_EXE -exit):
#   CAUSES_DB      stage database
#   CAUSES_LIBS    slow-corner Liberty files
#   CAUSES_SDC     constraint files of the mode, in order
#   CAUSES_SPEF    extracted parasitics, or CAUSES_RC for placement estimates
#   CAUSES_MARGIN  setup slack in ns that splits the timing buffers
#   CAUSES_VCD, CAUSES_SCOPE  optional run activity: a root that never
#                  toggles in it counts as static
#   CAUSES_REPORT  optional file for one line a buffer
# A missing input ends the script with status 1.

proc fail {message} {
  puts "repair causes: FAIL, $message"
  exit 1
}

foreach name {CAUSES_DB CAUSES_LIBS CAUSES_SDC CAUSES_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set inputs [concat $::env(CAUSES_DB) $::env(CAUSES_LIBS) $::env(CAUSES_SDC)]
set spef [expr {[info exists ::env(CAUSES_SPEF)] ? $::env(CAUSES_SPEF) : ""}]
set rc [expr {[info exists ::env(CAUSES_RC)] ? $::env(CAUSES_RC) : ""}]
if {$spef ne ""} {
  lappend inputs $spef
} elseif {$rc ne ""} {
  lappend inputs $rc
} else {
  fail "neither CAUSES_SPEF nor CAUSES_RC is set"
}
set vcd [expr {[info exists ::env(CAUSES_VCD)] ? $::env(CAUSES_VCD) : ""}]
if {$vcd ne ""} {
  lappend inputs $vcd
  if {![info exists ::env(CAUSES_SCOPE)]} {
    fail "CAUSES_VCD is given without CAUSES_SCOPE"
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set margin $::env(CAUSES_MARGIN)

# timing of the main mode, slow corner
foreach lib $::env(CAUSES_LIBS) {
  read_liberty $lib
}
read_db $::env(CAUSES_DB)
set block [ord::get_db_block]
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set ::clock_tree_built $tree_built
foreach sdc $::env(CAUSES_SDC) {
  read_sdc $sdc
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  read_spef $spef
} else {
  source $rc
  estimate_parasitics -placement
}
if {$vcd ne ""} {
  read_vcd -nets -scope $::env(CAUSES_SCOPE) $vcd
}

# Buffers, inverters and delay cells pass a signal on unchanged in kind, so
# a tree is followed through them up to its root and down to its leaves.
proc passes_through {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Root net above a net, and the pad or cell that drives it
proc root_of {net} {
  global roots
  set name [$net getName]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  set driver [$net getFirstOutput]
  set result [list $net ""]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[passes_through $inst] && [input_net $inst] ne "NULL"} {
      set result [root_of [input_net $inst]]
    } else {
      set result [list $net $inst]
    }
  }
  set roots($name) $result
  return $result
}

# Leaf pins below a net, as master/pin names
proc leaves_of {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_through $inst] && [output_net $inst] ne "NULL"} {
      lappend leaves {*}[leaves_of [output_net $inst]]
    } else {
      lappend leaves "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend leaves "port/[$bterm getName]"
  }
  return $leaves
}

# Static roots
# A root is static when it comes from a test or reset pad, when nearly all
# of its leaves are asynchronous set and reset pins or scan enables (of
# flops or clock gates), when the mode's case analysis holds it, or when
# the run's activity never moves it.
proc static_kind {net driver} {
  if {$driver ne ""} {
    switch -glob [$driver getName] {
      u_pad_rst_n { return reset }
      u_pad_scan_en { return scan_en }
      u_pad_scan_mode - u_pad_bist_mode { return "mode pins" }
    }
  }
  set kinds {}
  foreach leaf [leaves_of $net] {
    lassign [split $leaf /] master pin
    if {$pin in {RESET_B SET_B}} {
      dict incr kinds reset
    } elseif {$pin eq "SCE" && [string match *gcp* $master]} {
      dict incr kinds "clock-gate enables"
    } elseif {$pin eq "SCE"} {
      dict incr kinds scan_en
    } else {
      dict incr kinds other
    }
  }
  set total 0
  dict for {kind count} $kinds {
    incr total $count
  }

  # A reset or scan enable tree may also feed a gate or two of logic.
  foreach kind {reset scan_en "clock-gate enables"} {
    if {[dict exists $kinds $kind] && [dict get $kinds $kind] >= 0.95 * $total} {
      return $kind
    }
  }
  set pin_name ""
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
        set pin_name "[$driver getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$pin_name ne ""} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
      return "mode pins"
    }
  }
  if {$::vcd ne "" && $pin_name ne ""} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne "" && [get_property $pin activity] ne "" && [lindex [get_property $pin activity] 0] == 0} {
      return "other static"
    }
  }
  return ""
}

# worst setup slack through a buffer's output, in ns; "none" if unconstrained
proc worst_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        return none
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || abs($slack) > 1e20} {
        return none
      }
      return $slack
    }
  }
  return none
}

# repair buffers by cause
set causes {
  reset scan_en "clock-gate enables" "mode pins" "other static"
  "slew and capacitance" "fanout, switching nets" "timing, slack < 0"
  "timing, slack 0 to margin" "timing, slack above margin" "timing, unconstrained"
}
foreach cause $causes {
  set count($cause) 0
  set area($cause) 0.0
}
set static_roots [dict create]
set root_buffers [dict create]
set root_net [dict create]
set listing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(rebuffer|fanout|load_slew|max_cap|split|wire|planned_buffer_)[0-9]} $name -> kind]} {
    continue
  }
  if {![passes_through $inst]} {
    continue
  }
  set net [input_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  lassign [root_of $net] root driver
  set root_name [$root getName]
  if {![info exists static($root_name)]} {
    set static($root_name) [static_kind $root $driver]
  }
  set slack ""
  if {$static($root_name) ne ""} {
    set cause $static($root_name)
    dict incr static_roots "$cause [$root getName]"
  } elseif {$kind in {load_slew max_cap}} {
    set cause "slew and capacitance"
  } elseif {$kind in {fanout split planned_buffer_}} {
    set cause "fanout, switching nets"
  } else {
    set slack [worst_slack $inst]
    if {$slack eq "none"} {
      set cause "timing, unconstrained"
    } elseif {$slack < 0} {
      set cause "timing, slack < 0"
    } elseif {$slack <= $margin} {
      set cause "timing, slack 0 to margin"
    } else {
      set cause "timing, slack above margin"
    }
  }
  incr count($cause)
  dict incr root_buffers $root_name
  dict set root_net $root_name $root
  set master [$inst getMaster]
  set area($cause) [expr {$area($cause) + [$master getWidth] * [$master getHeight] / 1e6}]
  lappend listing [list $name [$master getName] $cause $slack $root_name]
}

set total 0
set total_area 0.0
puts "repair causes on $::env(CAUSES_DB), [expr {$spef ne {} ? {extracted} : {placement estimate}}], margin $margin ns"
puts [format "%-28s %8s %12s" cause buffers "area (um2)"]
foreach cause $causes {
  puts [format "%-28s %8d %12.0f" $cause $count($cause) $area($cause)]
  incr total $count($cause)
  set total_area [expr {$total_area + $area($cause)}]
}
puts [format "%-28s %8d %12.0f" total $total $total_area]

# The fanout limit alone asks for (leaves - 8) / 7 buffers under a root,
# each buffer taking one load and giving eight.
set floor 0
set with_floor 0
set unforced 0
dict for {root_name buffers} $root_buffers {
  set leaves [llength [leaves_of [dict get $root_net $root_name]]]
  set least [expr {$leaves > 8 ? ($leaves - 8 + 6) / 7 : 0}]
  incr floor $least
  if {$least > 0} {
    incr with_floor $buffers
  } else {
    incr unforced $buffers
  }
}
puts "[dict size $root_buffers] roots: $with_floor buffers under roots of more than 8 leaves, where the fanout limit asks for $floor at least; $unforced under smaller roots"

puts "static roots with 20 buffers or more:"
foreach {root buffers} [lsort -stride 2 -index 1 -integer -decreasing $static_roots] {
  if {$buffers >= 20} {
    puts [format "  %6d %s" $buffers $root]
  }
}

if {[info exists ::env(CAUSES_REPORT)] && $::env(CAUSES_REPORT) ne ""} {
  set out [open $::env(CAUSES_REPORT) w]
  foreach line $listing {
    puts $out [join $line "\t"]
  }
  close $out
}
