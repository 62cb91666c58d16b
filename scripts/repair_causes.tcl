# Repair buffers of a layout by estimated cause, with the slack through each

source [file join [file dirname [info script]] csv_line.tcl]
source [file join [file dirname [info script]] layout_nets.tcl]

foreach lib $::env(REPAIR_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
foreach sdc $::env(REPAIR_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(REPAIR_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repair {inst} {
  foreach pattern $::env(REPAIR_NAMES) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# The net that the repair buffered, above every repair buffer of its tree
proc root_net {net} {
  for {set step 0} {$step < 500} {incr step} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![is_repair [$iterm getInst]]} {
      return $net
    }
    set net [input_net [$iterm getInst]]
    if {$net eq "NULL"} {
      return "NULL"
    }
  }
  return "NULL"
}

proc root_driver {net} {
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    return [list none ""]
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]]} {
    set pad_net [[$inst findITerm pad] getNet]
    if {$pad_net ne "NULL" && [llength [$pad_net getBTerms]]} {
      return [list pad [[lindex [$pad_net getBTerms] 0] getName]]
    }
    return [list pad [$inst getName]]
  }
  set kind [expr {[$master getType] eq "BLOCK" ? "macro" : [string match *tie* [$master getName]] ? "tie" \
    : [$master isSequential] ? "register" : "logic"}]
  return [list $kind "[$inst getName]/[[$iterm getMTerm] getName]"]
}

# The signal's origin above any other buffers, inverters and delay gates
proc origin_of {net} {
  for {set step 0} {$step < 500} {incr step} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || [llength [$net getBTerms]] \
      || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      return [root_driver $net]
    }
    set net [input_net [$iterm getInst]]
    if {$net eq "NULL"} {
      return [list none ""]
    }
  }
  return [list unresolved ""]
}

# Loads below a root net that are not repair buffers, and the repair
# buffers and wire of its tree
proc tree_of {net} {
  global dbu
  set sinks 0
  set buffers 0
  set length 0.0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set wire [$current getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + double([$wire getLength]) / $dbu}]
    }
    incr sinks [llength [$current getBTerms]]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repair $inst] && [output_iterm $inst] ne "NULL"} {
        incr buffers
        lappend nets [[output_iterm $inst] getNet]
      } else {
        incr sinks
      }
    }
  }
  return [list $sinks $buffers $length]
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format %.4f $value]
}

# Cause, estimated from the tree and the name: a tree whose net has more
# loads than the fanout limit exists for the limit; otherwise the slew and
# capacitance repair's names mark its buffers, and the rest are taken as
# timing rebuffers.
proc cause_of {inst sinks} {
  if {$sinks > $::env(REPAIR_FANOUT_LIMIT)} {
    return fanout
  }
  foreach pattern $::env(REPAIR_SLEW_NAMES) {
    if {[string match $pattern [$inst getName]]} {
      return slew_cap
    }
  }
  return timing
}

set out [open $::env(REPAIR_BUFFERS).partial w]
puts $out [csv_line {name cell root_net root_kind root origin_kind origin tree_sinks tree_buffers tree_wire_um setup_slack_ns hold_slack_ns cause}]
set trees [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![is_repair $inst]} {
    continue
  }
  set output [output_iterm $inst]
  set in [input_net $inst]
  if {$output eq "NULL" || $in eq "NULL"} {
    puts "repair causes: FAIL, [$inst getName] is not connected"
    exit 1
  }
  set root [root_net $in]
  if {$root eq "NULL"} {
    puts "repair causes: FAIL, no root net above [$inst getName]"
    exit 1
  }
  set root_name [$root getName]
  if {![dict exists $trees $root_name]} {
    dict set trees $root_name [concat [root_driver $root] [origin_of $root] [tree_of $root]]
  }
  lassign [dict get $trees $root_name] root_kind root_pin origin_kind origin sinks buffers length
  set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
  puts $out [csv_line [list [$inst getName] [[$inst getMaster] getName] $root_name $root_kind $root_pin \
    $origin_kind $origin $sinks $buffers [format %.1f $length] [slack_text [get_property $pin slack_max]] \
    [slack_text [get_property $pin slack_min]] [cause_of $inst $sinks]]]
  incr count
}
close $out
if {$count == 0} {
  puts "repair causes: FAIL, no repair buffer in $::env(LAYOUT_DB)"
  exit 1
}
file rename -force $::env(REPAIR_BUFFERS).partial $::env(REPAIR_BUFFERS)
puts "repair causes: $count buffers on [dict size $trees] nets"
