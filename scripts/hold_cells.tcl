# Hold cells of a layout by chain, with the driver before and the pins after

source [file join [file dirname [info script]] csv_line.tcl]
source [file join [file dirname [info script]] layout_nets.tcl]

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Hold cells go by name (the repair's prefix) or by cell (delay gates,
# whatever made them).
proc is_hold {inst} {
  foreach pattern $::env(HOLD_NAMES) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  foreach pattern $::env(HOLD_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The signal's origin above any buffers, inverters and delay gates
proc source_of {net} {
  for {set step 0} {$step < 200} {incr step} {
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
      set port [expr {$pad_net ne "NULL" && [llength [$pad_net getBTerms]] ? [[lindex [$pad_net getBTerms] 0] getName] : [$inst getName]}]
      return [list pad $port]
    }
    if {![is_repeater $inst]} {
      set kind [expr {[$master getType] eq "BLOCK" ? "macro" : [string match *tie* [$master getName]] ? "tie" \
        : [$master isSequential] ? "register" : "logic"}]
      return [list $kind "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return [list none ""]
    }
  }
  return [list unresolved ""]
}

proc end_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return [expr {[string match *BIST* $pin] ? "macro_bist" : "macro"}]
  }
  if {[string match $::env(TREE_GATE_CELLS) [$master getName]]} {
    return gate_enable
  }
  if {[$master isSequential]} {
    return [expr {$pin in {D SCD SCE RESET_B SET_B} ? $pin : "register_other"}]
  }
  return logic
}

# The pins behind a net, past buffers, inverters and delay gates
proc ends_of {net} {
  set ends {}
  set nets [list $net]
  for {set depth 0} {$depth < 200 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        lappend ends [list port [$bterm getName]]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          lappend ends [list [end_kind $iterm] "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set nets $next
  }
  return $ends
}

set out [open $::env(HOLD_CHAINS).partial w]
puts $out [csv_line {head cells masters depth source_kind source ends end_kinds end_sample}]
set chains 0
set cells 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set in [input_net $inst]
  if {$in eq "NULL"} {
    puts "hold cells: FAIL, [$inst getName] has no input net"
    exit 1
  }
  set above [driver $in]
  if {$above ne "NULL" && [is_hold [$above getInst]]} {
    continue
  }

  # the chain or tree of hold cells below this head
  set members {}
  set masters {}
  set depth 0
  set stack [list [list $inst 1]]
  while {[llength $stack]} {
    set stack [lassign $stack entry]
    lassign $entry cell level
    lappend members [$cell getName]
    lappend masters [[$cell getMaster] getName]
    set depth [expr {max($depth, $level)}]
    set net [output_net $cell]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
        lappend stack [list [$iterm getInst] [expr {$level + 1}]]
      }
    }
  }
  set ends [ends_of [output_net $inst]]
  lassign [source_of $in] source_kind source
  set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  puts $out [csv_line [list [$inst getName] [join $members " "] [join $masters " "] $depth $source_kind $source \
    [llength $ends] [join $end_kinds " "] [join [lrange [lmap end $ends {lindex $end 1}] 0 2] " "]]]
  incr chains
  incr cells [llength $members]
}
close $out
if {$cells == 0} {
  puts "hold cells: FAIL, no hold cell in $::env(LAYOUT_DB)"
  exit 1
}
file rename -force $::env(HOLD_CHAINS).partial $::env(HOLD_CHAINS)
puts "hold cells: $cells cells in $chains chains"
