# Planned buffer trees for nets that are static in the functional mode

# The reset, scan enable and clock-gate test enable nets switch only
# around a reset or in test, yet reach thousands of pins. Timing-driven
# placement buffered them load by load for the fanout limit of 8 (about
# 5,200 buffers on release 1.1 against about 3,300 that the limit asks
# for). Each such tree is taken out here and built again from the leaves
# up, in groups of at most 8 pins near each other, one buffer a group at
# the group's centre, so that the tree has the fewest buffers the limit
# allows and balanced depth. The built nets are then dont_touch, which
# keeps the later repairs from buffering them again.

source [file join [file dirname [info script]] clock_source.tcl]

# Hooks are sourced inside a procedure, so the settings are global.
set ::static_tree_fanout $::env(REPAIR_MAX_FANOUT)
# wire capacitance for sizing, in fF per um (the platform's signal layers
# are about 0.2)
set ::static_tree_wire_ff 0.25
if {![info exists ::static_tree_count]} {
  set ::static_tree_count 0
}

proc static_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc static_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Buffers and inverters that the repairs or these trees put in, as
# opposed to the leaves. Cells of the netlist, such as the result clock's
# buffer that the constraints name, are leaves.
proc static_passes {inst} {
  return [expr {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
    && [regexp {^(rebuffer|fanout|load_slew|max_cap|split|planned_buffer_)[0-9]} [$inst getName]]}]
}

# Leaf pins below a net, each with the number of inverters above it (mod
# 2); the tree's buffers and inverters and their nets go to cells and nets
proc static_leaves {net inverted cells_var nets_var} {
  upvar 1 $cells_var cells
  upvar 1 $nets_var nets
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [static_output_net $inst]
    if {[static_passes $inst] && $out ne "NULL" && [llength [$out getBTerms]] == 0} {
      lappend cells $inst
      lappend nets $out
      set below [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
      lappend leaves {*}[static_leaves $out $below cells nets]
    } else {
      lappend leaves [list $iterm $inverted]
    }
  }
  return $leaves
}

# Kind of a static root, or "" for a net that switches
proc static_kind {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  switch [[$driver getInst] getName] {
    u_pad_rst_n { return reset }
    u_pad_scan_en { return scan_en }
    u_pad_scan_mode - u_pad_bist_mode { return mode }
  }
  set cells {}
  set nets {}
  set total 0
  set reset 0
  set scan_enable 0
  foreach leaf [static_leaves $net 0 cells nets] {
    set pin [[[lindex $leaf 0] getMTerm] getName]
    incr total
    if {$pin in {RESET_B SET_B}} {
      incr reset
    } elseif {$pin eq "SCE"} {
      incr scan_enable
    }
  }
  # A reset or scan enable tree may also feed a gate or two of logic.
  if {$total > 0 && $reset >= 0.95 * $total} {
    return reset
  }
  if {$total > 0 && $scan_enable >= 0.95 * $total} {
    return scan_en
  }
  return ""
}

# Static roots with more than four times the fanout limit in loads: nets
# driven by a cell that is not a buffer or inverter, or by a pad. Smaller
# trees, such as those of the mode pins, are left to the repairs, which
# place their few buffers along the paths that they serve.
proc static_roots {block} {
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [static_passes [$driver getInst]]} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      continue
    }
    set kind [static_kind $net]
    if {$kind ne ""} {
      set cells {}
      set nets {}
      if {[llength [static_leaves $net 0 cells nets]] > 4 * $::static_tree_fanout} {
        lappend roots [list $net $kind]
      }
    }
  }
  return $roots
}

proc static_pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Groups of at most the fanout limit, split at the median of the longer
# side again and again. Each item is {x y payload}.
proc static_groups {items} {
  set count [llength $items]
  set groups [expr {($count + $::static_tree_fanout - 1) / $::static_tree_fanout}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set split [expr {($count * $first_groups + $groups - 1) / $groups}]
  return [concat [static_groups [lrange $sorted 0 [expr {$split - 1}]]] \
    [static_groups [lrange $sorted $split end]]]
}

# Smallest buffer or inverter whose load table, 300 fF a unit of drive,
# reaches eight times the estimated load, so that its delay and slew stay
# near the start of the table
proc static_master {kind load_ff} {
  foreach size {2 4 8 16} {
    if {8 * $load_ff <= 300 * $size} {
      break
    }
  }
  return [[ord::get_db] findMaster sg13g2_${kind}_$size]
}

proc static_load_ff {places pins} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  return [expr {$length * $::static_tree_wire_ff + 6.0 * $pins}]
}

proc static_new_cell {block master x y} {
  # numbers go on from an earlier stage's trees
  incr ::static_tree_count
  while {[$block findInst planned_buffer_$::static_tree_count] ne "NULL" ||
         [$block findNet planned_net_$::static_tree_count] ne "NULL"} {
    incr ::static_tree_count
  }
  set inst [odb::dbInst_create $block $master planned_buffer_$::static_tree_count]
  set net [odb::dbNet_create $block planned_net_$::static_tree_count]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  return [list $inst $net]
}

# Tree from a list of leaf pins up to at most top pins; returns the input
# pins of the top level, as items {x y iterm}
proc static_build {block leaves top dont_touch} {
  set items [lmap iterm $leaves {concat [static_pin_place $iterm] [list $iterm]}]
  while {[llength $items] > $top} {
    set next {}
    foreach group [static_groups $items] {
      set places [lmap item $group {lrange $item 0 1}]
      set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
      set master [static_master buf [static_load_ff [concat $places [list [list $x $y]]] [llength $group]]]
      lassign [static_new_cell $block $master $x $y] inst net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      if {$dont_touch} {
        $net setDoNotTouch 1
      }
      lappend next [list $x $y [static_input_iterm $inst]]
    }
    set items $next
  }
  return $items
}

# Rebuild the tree below one root net
proc plan_static_tree {block root dont_touch} {
  set cells {}
  set nets {}
  set leaves [static_leaves $root 0 cells nets]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach inst $cells {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # scan_en's loads outside the core domain get subtrees of their own,
  # which the tree stage takes over whole (post_cts.tcl), so that the core
  # tree keeps full leaves.
  set groups [dict create]
  set scan_en_pad [expr {[[$root getFirstOutput] getInst] eq [$block findInst u_pad_scan_en]}]
  foreach leaf $leaves {
    lassign $leaf iterm inverted
    set inst [$iterm getInst]
    set domain core
    if {$scan_en_pad && ([$inst findITerm CLK] eq "NULL" || [clock_source $inst] ne "u_pad_core_clk")} {
      set domain other
    }
    dict lappend groups [list $domain $inverted] $iterm
  }
  set straight {}
  set inverted {}
  dict for {key pins} $groups {
    if {[lindex $key 1]} {
      lappend inverted $pins
    } else {
      lappend straight $pins
    }
  }
  set top [expr {max(1, ($::static_tree_fanout - [llength $inverted]) / max(1, [llength $straight]))}]
  set items {}
  foreach pins $straight {
    lappend items {*}[static_build $block $pins $top $dont_touch]
  }
  foreach pins $inverted {
    set inverted_items [static_build $block $pins $::static_tree_fanout $dont_touch]
    set places [lmap item $inverted_items {lrange $item 0 1}]
    set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
    set master [static_master inv [static_load_ff [concat $places [list [list $x $y]]] [llength $inverted_items]]]
    lassign [static_new_cell $block $master $x $y] inst net
    foreach item $inverted_items {
      [lindex $item 2] connect $net
    }
    if {$dont_touch} {
      $net setDoNotTouch 1
    }
    lappend items [list $x $y [static_input_iterm $inst]]
  }

  # A root driver that would carry more than a quarter of its table gets a
  # buffer of the tree's own beside it.
  set driver [$root getFirstOutput]
  lassign [static_pin_place $driver] x y
  set load [static_load_ff [concat [list [list $x $y]] [lmap item $items {lrange $item 0 1}]] [llength $items]]
  set drive 1
  regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> drive
  if {$load > 0.25 * 300 * $drive} {
    lassign [static_new_cell $block [static_master buf $load] $x $y] inst net
    foreach item $items {
      [lindex $item 2] connect $net
    }
    if {$dont_touch} {
      $net setDoNotTouch 1
    }
    set items [list [list $x $y [static_input_iterm $inst]]]
  }
  foreach item $items {
    [lindex $item 2] connect $root
  }
  return [list [llength $cells] [llength $leaves]]
}

# Fanout trees of switching nets with setup slack to spare
# Timing-driven placement builds the trees of high-fanout nets for the
# slack that it reads then, with 40% more buffers than the fanout limit
# asks for, and also buffers nets of up to 8 loads. Where the root's
# driver keeps the planning margin, such a tree is planned as above
# (without dont_touch, so that the repairs behind the clock tree can still
# take up any path that needs it), and a net of up to 8 loads loses its
# buffers. Trees into macros, pads, ports, clock gates or clock pins are
# left alone.
proc plan_slack_trees {block margin} {
  set roots {}
  set planned 0
  set removed 0
  set added $::static_tree_count
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[static_passes [$driver getInst]] || [$master isBlock] || [string match sg13g2_IOPad* [$master getName]]
        || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set cells {}
    set nets {}
    set leaves [static_leaves $net 0 cells nets]
    if {[llength $cells] == 0} {
      continue
    }
    set count [llength $leaves]
    set least [expr {$count > $::static_tree_fanout ? ($count - 2) / ($::static_tree_fanout - 1) : 0}]
    if {[llength $cells] <= $least + 1} {
      continue
    }
    set skip 0
    foreach leaf $leaves {
      set iterm [lindex $leaf 0]
      set leaf_master [[$iterm getInst] getMaster]
      if {[$leaf_master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"
          || [regexp {(^|_)CLK$} [[$iterm getMTerm] getName]] || [string match sg13g2_IOPad* [$leaf_master getName]]
          || [string match *gcp* [$leaf_master getName]] || [static_passes [$iterm getInst]]} {
        set skip 1
        break
      }
    }
    foreach tree_net $nets {
      if {[$tree_net isDoNotTouch]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20 || $slack < $margin} {
      continue
    }
    lappend roots $net
  }

  # Slacks are all read before the first change.
  foreach net $roots {
    lassign [plan_static_tree $block $net 0] cells_removed
    incr removed $cells_removed
    incr planned
  }
  puts [format "static_trees: %d switching nets with %.2f ns of slack planned, %d cells replaced by %d" \
    $planned $margin $removed [expr {$::static_tree_count - $added}]]
}

# Lift dont_touch from the nets of a planned tree, for an edit by hand
proc release_static_tree {root} {
  set cells {}
  set nets {}
  static_leaves $root 0 cells nets
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# Every static root
# Trees straight from the reset and mode pads stay free of dont_touch, so
# that the hold repair in the scan modes can delay rst_n on its way to the
# reset synchronizers and bypass muxes. The tree stage lifts dont_touch
# from scan_en's tree, moves its link-domain loads to branches of their
# own (post_cts.tcl) and plans those with plan_static_tree.
proc plan_static_trees {block} {
  set before $::static_tree_count
  foreach root [static_roots $block] {
    lassign $root net kind
    set name [$net getName]
    set driver [[$net getFirstOutput] getInst]
    set free [expr {[string match sg13g2_IOPad* [[$driver getMaster] getName]] && [$driver getName] ne "u_pad_scan_en"}]
    lassign [plan_static_tree $block $net [expr {!$free}]] removed leaves
    puts [format "static_trees: %-8s %-40s %5d leaves, %4d cells replaced by %4d" \
      $kind $name $leaves $removed [expr {$::static_tree_count - $before}]]
    set before $::static_tree_count
  }
}
