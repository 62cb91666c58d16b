# Scan chains in clock leaf order, stitched again behind the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

source [file join [file dirname [info script]] clock_source.tcl]

proc center {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A hop between two flops on one leaf net shares the whole clock path, so
# it needs no hold cell. The walk goes depth first down core_clk's tree,
# through the clock gates and the link clock muxes that carry core_clk in
# the scan modes, so that consecutive leaves are siblings and share all
# but their last stages. At each net the branch whose flops lie nearest
# comes next, which keeps the hops short.
proc clock_branches {net} {
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
      lappend branches [list $inst flop]
    } elseif {($pin eq "CLK" && [string match sg13g2_slgcp* $master])
              || ($pin in {A0 A1} && [string match sg13g2_mux2* $master])
              || [regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend branches [list $inst [$output getNet]]
      }
    }
  }
  return $branches
}

# box around the flops below a branch
proc branch_box {inst next} {
  if {$next eq "flop"} {
    lassign [center $inst] x y
    return [list $x $y $x $y]
  }
  if {[dict exists $::scan_order_boxes $next]} {
    return [dict get $::scan_order_boxes $next]
  }
  dict set ::scan_order_boxes $next {}
  set box {}
  foreach branch [clock_branches $next] {
    set inner [branch_box {*}$branch]
    if {$inner eq ""} {
      continue
    }
    if {$box eq ""} {
      set box $inner
    } else {
      lassign $box x0 y0 x1 y1
      lassign $inner u0 v0 u1 v1
      set box [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
    }
  }
  dict set ::scan_order_boxes $next $box
  return $box
}

# A hop that spans an SRAM must cross it on TopMetal1, beside the
# functional routes over the macros, so the walk counts such a hop 2 mm
# longer and takes it last.
proc spans_macro {point other} {
  lassign $point x y
  lassign $other u v
  set x0 [expr {min($x, $u)}]
  set x1 [expr {max($x, $u)}]
  set y0 [expr {min($y, $v)}]
  set y1 [expr {max($y, $v)}]
  foreach macro $::scan_order_macros {
    lassign $macro mx0 my0 mx1 my1
    if {($x0 < $mx0 && $x1 > $mx1 && $y1 > $my0 && $y0 < $my1)
        || ($y0 < $my0 && $y1 > $my1 && $x1 > $mx0 && $x0 < $mx1)} {
      return 1
    }
  }
  return 0
}

proc box_distance {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  set nearest [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
  expr {[distance $point $nearest] + ([spans_macro $point $nearest] ? $::scan_order_macro_penalty : 0)}
}

proc walk_clock_net {net} {
  set branches {}
  foreach branch [clock_branches $net] {
    set box [branch_box {*}$branch]
    if {$box ne ""} {
      lappend branches [list {*}$branch $box]
    }
  }
  while {[llength $branches] > 0} {
    set nearest 0
    set best {}
    for {set index 0} {$index < [llength $branches]} {incr index} {
      set box [lindex $branches $index 2]
      lassign $box x0 y0 x1 y1
      set key [list [box_distance $::scan_order_position $box] \
        [distance $::scan_order_position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0]
          || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        set best $key
        set nearest $index
      }
    }
    lassign [lindex $branches $nearest] inst next
    set branches [lreplace $branches $nearest $nearest]
    if {$next eq "flop"} {
      if {![dict exists $::scan_order_seen $inst]} {
        dict set ::scan_order_seen $inst 1
        lappend ::scan_order_flops $inst
        set ::scan_order_position [center $inst]
      }
    } elseif {![dict exists $::scan_order_nets $next]} {
      dict set ::scan_order_nets $next 1
      walk_clock_net $next
    }
  }
}

# walk from the core clock pad, starting at link A's scan inputs
set ::scan_order_flops {}
set ::scan_order_seen [dict create]
set ::scan_order_nets [dict create]
set ::scan_order_boxes [dict create]
set ::scan_order_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::scan_order_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::scan_order_macro_penalty [expr {2000 * $dbu}]
set ::scan_order_position [center [$block findInst u_pad_link_a_data_0]]
walk_clock_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]

# Flops that the walk does not reach (none on the current tree) are
# appended by clock net, so that the chains still hold every scan flop.
set unreached [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $::scan_order_seen $inst]} {
    dict lappend unreached [[$inst findITerm CLK] getNet] $inst
  }
}
set unreached_count 0
dict for {net insts} $unreached {
  lappend ::scan_order_flops {*}$insts
  incr unreached_count [llength $insts]
}
set flops $::scan_order_flops
set flop_count [llength $flops]

# eight segments, equal within one flop
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set segments {}
set first 0
for {set segment 0} {$segment < $chain_count} {incr segment} {
  set length [expr {$base + ($segment < $extra ? 1 : 0)}]
  lappend segments [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
}

# The walk began at link A, so the first four segments lie mostly west.
# Each goes to the link A pad, or for the last four the link B pad,
# nearest its middle, and each is turned to start at its pad's end.
proc segment_middle {segment} {
  set x 0
  set y 0
  foreach inst $segment {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $segment]}] [expr {$y / [llength $segment]}]
}
set chains {}
foreach side {a b} range {{0 3} {4 7}} {
  set free_pads {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend free_pads u_pad_link_${side}_data_$bit
  }
  foreach segment [lrange $segments {*}$range] {
    set middle [segment_middle $segment]
    set pad ""
    foreach candidate $free_pads {
      set length [distance $middle [center [$block findInst $candidate]]]
      if {$pad eq "" || $length < $best} {
        set best $length
        set pad $candidate
      }
    }
    set free_pads [lsearch -all -inline -not -exact $free_pads $pad]
    set pad_place [center [$block findInst $pad]]
    if {[distance $pad_place [center [lindex $segment end]]] < [distance $pad_place [center [lindex $segment 0]]]} {
      set segment [lreverse $segment]
    }
    dict set chains $pad $segment
  }
}

# Each chain ends on a core clock flop, since the scan outputs are timed
# to the core clock, and never on a synchronizer's first stage (stage1_q),
# or a scan output would carry a metastable value. A chain whose end is
# neither is turned round if its head qualifies, else its last qualifying
# flop moves to its end.
proc chain_end {inst} {
  expr {![string match *.stage1_q* [$inst getName]] && [clock_source $inst] eq "u_pad_core_clk"}
}
set moved_ends 0
set turned_ends 0
set traded_ends 0
foreach pad [dict keys $chains] {
  set order [dict get $chains $pad]
  if {[chain_end [lindex $order end]]} {
    continue
  }
  if {[chain_end [lindex $order 0]]} {
    dict set chains $pad [lreverse $order]
    incr turned_ends
    continue
  }
  set index [expr {[llength $order] - 2}]
  while {$index > 0 && ![chain_end [lindex $order $index]]} {
    incr index -1
  }
  if {$index > 0} {
    dict set chains $pad [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    incr moved_ends
    continue
  }

  # A chain that lies wholly inside a link domain trades its last flop for
  # the nearest qualifying flop inside another chain, so that both keep
  # their length.
  set last [lindex $order end]
  set last_place [center $last]
  set best ""
  dict for {other other_order} $chains {
    if {$other eq $pad} {
      continue
    }
    set position 0
    foreach candidate $other_order {
      if {$position > 0 && $position < [llength $other_order] - 1 && [chain_end $candidate]} {
        set length [distance $last_place [center $candidate]]
        if {$best eq "" || $length < $best_length} {
          set best [list $other $position $candidate]
          set best_length $length
        }
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "scan_order: no core clock flop to end the chain from $pad on"
  }
  lassign $best other position candidate
  dict set chains $other [lreplace [dict get $chains $other] $position $position $last]
  dict set chains $pad [lreplace $order end end $candidate]
  incr traded_ends
}

# The placement's chains are taken apart. Repair buffers and nets that
# are then left driving nothing are removed.
proc drop_unloaded {net} {
  if {$net eq "NULL" || [dict exists $::scan_order_dropped $net] || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict set ::scan_order_dropped $net 1
  if {$driver ne "" && [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$driver getMaster] getName]]
      && ![string match *u_scan_out_* [$driver getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return [expr {1 + [drop_unloaded $input]}]
  }
  odb::dbNet_destroy $net
  return 0
}
set scan_outs {}
foreach inst [$block getInsts] {
  if {[string match *u_test_ctrl?u_scan_out_* [$inst getName]]} {
    lappend scan_outs $inst
  }
}
if {[llength $scan_outs] != $chain_count} {
  error "scan_order: [llength $scan_outs] scan output buffers, $chain_count expected"
}
set old_nets [dict create]
foreach inst $flops {
  set input [$inst findITerm SCD]
  if {[$input getNet] ne "NULL"} {
    dict set old_nets [$input getNet] 1
    $input disconnect
  }
}
foreach inst $scan_outs {
  set input [$inst findITerm A]
  $inst setDoNotTouch 0
  if {[$input getNet] ne "NULL"} {
    dict set old_nets [$input getNet] 1
    $input disconnect
  }
}
set ::scan_order_dropped [dict create]
set removed 0
foreach net [dict keys $old_nets] {
  incr removed [drop_unloaded $net]
}

# scan in from the link pads, scan out to the placeholder buffers
set hop_length 0
set same_leaf 0
set over_macros 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < 4} {
    set pad u_pad_link_a_data_$chain
  } else {
    set pad u_pad_link_b_data_[expr {$chain - 4}]
  }
  set previous [[[$block findInst $pad] findITerm p2c] getNet]
  set previous_inst ""
  set position 0
  foreach inst [dict get $chains $pad] {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set name scan_order_${chain}_$position
      $output connect [odb::dbNet_create $block $name]
    }
    if {$previous_inst ne ""} {
      set hop_length [expr {$hop_length + [distance [center $previous_inst] [center $inst]]}]
      if {[[$previous_inst findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr same_leaf
      }
      incr over_macros [spans_macro [center $previous_inst] [center $inst]]
    }
    set previous [$output getNet]
    set previous_inst $inst
    incr position
  }

  foreach inst $scan_outs {
    if {[string match *u_test_ctrl?u_scan_out_$chain [$inst getName]]} {
      set scan_out $inst
    }
  }
  [$scan_out findITerm A] connect $previous
  $scan_out setDoNotTouch 1
  puts "scan_order: chain $chain from $pad, $position flops, out through [$scan_out getName]"
}
puts [format "scan_order: %d flops, %d not under the core clock walk, %d hops under one leaf, %d across an SRAM, hops %.0f um in all, %d chain ends turned, %d moved, %d traded, %d buffers removed" \
  $flop_count $unreached_count $same_leaf $over_macros [expr {double($hop_length) / $dbu}] $turned_ends $moved_ends $traded_ends $removed]
