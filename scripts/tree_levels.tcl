# Clock trees of a layout by level, from each clock pad to the clock pins

source [file join [file dirname [info script]] csv_line.tcl]

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Routed length where the net has wires, half the pin box's perimeter otherwise
proc wire_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list [expr {double([$wire getLength]) / $dbu}] routed]
  }
  set box [$net getTermBBox]
  return [list [expr {double([$box dx] + [$box dy]) / $dbu}] estimate]
}

# How a clock passes a cell: buffers and inverters repeat it, clock gates
# pass it from their clock pin and muxes from either data pin. Any other
# load ends the tree.
proc stage_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match $::env(TREE_GATE_CELLS) $cell]} {
    return [expr {[$iterm getSigType] eq "CLOCK" ? "gate" : ""}]
  }
  if {[regexp {^sg13g2_mux2_} $cell]} {
    return [expr {$pin in {A0 A1} ? "mux" : ""}]
  }
  if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
    return [expr {[string match sg13g2_inv_* $cell] ? "inverter" : "buffer"}]
  }
  return ""
}

proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {[$iterm getSigType] eq "CLOCK" && [$master isSequential]} {
    return register
  }
  return other
}

set cells [open $::env(TREE_CELLS).partial w]
puts $cells [csv_line {clock level name cell kind fanout tree_fanout wire_um wire_source gates_above nearest_gate top_gate}]
set sinks [open $::env(TREE_SINKS).partial w]
puts $sinks [csv_line {clock level pin cell kind gates_above nearest_gate}]

set total 0
foreach port $::env(TREE_CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "tree levels: FAIL, no clock port $port"
    exit 1
  }

  # the pad cell on the port's net, and the net it drives into the core
  set root "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      set pad [$iterm getInst]
      set root [output_net $pad]
    }
  }
  if {$root eq "NULL"} {
    puts "tree levels: FAIL, no pad drives the core from port $port"
    exit 1
  }
  lassign [wire_length $root] length source
  puts $cells [csv_line [list $port 0 [$pad getName] [[$pad getMaster] getName] pad \
    [input_count $root] 0 \
    [format %.2f $length] $source 0 "" ""]]

  # breadth first, one entry a net: level, gates above, nearest gate, top gate
  set queue [list [list $root 0 0 "" ""]]
  set visited [dict create]
  set reached 0
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level gates nearest top
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set kind [stage_kind $iterm]
      if {$kind eq ""} {
        puts $sinks [csv_line [list $port [expr {$level + 1}] "$name/[[$iterm getMTerm] getName]" \
          [[$inst getMaster] getName] [load_kind $iterm] $gates $nearest]]
        incr reached
        continue
      }
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set out [output_net $inst]
      set fanout 0
      set tree_fanout 0
      set length 0.0
      set source none
      if {$out ne "NULL"} {
        foreach load [$out getITerms] {
          if {[$load isInputSignal]} {
            incr fanout
            if {[stage_kind $load] ne ""} {
              incr tree_fanout
            }
          }
        }
        lassign [wire_length $out] length source
      }
      puts $cells [csv_line [list $port [expr {$level + 1}] $name [[$inst getMaster] getName] $kind \
        $fanout $tree_fanout [format %.2f $length] $source $gates $nearest $top]]
      incr total
      if {$out eq "NULL"} {
        continue
      }
      if {$kind eq "gate"} {
        lappend queue [list $out [expr {$level + 1}] [expr {$gates + 1}] $name [expr {$top eq "" ? $name : $top}]]
      } else {
        lappend queue [list $out [expr {$level + 1}] $gates $nearest $top]
      }
    }
  }
  if {$reached == 0} {
    puts "tree levels: FAIL, the clock from $port reaches no clock pin"
    exit 1
  }
  puts "tree levels: $port reaches $reached pins"
}
close $cells
close $sinks
if {$total == 0} {
  puts "tree levels: FAIL, no tree cell found"
  exit 1
}
file rename -force $::env(TREE_CELLS).partial $::env(TREE_CELLS)
file rename -force $::env(TREE_SINKS).partial $::env(TREE_SINKS)
puts "tree levels: $total cells"
