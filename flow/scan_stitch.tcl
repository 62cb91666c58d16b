# Scan chains by location

# These chains serve placement and the checks of the placed database. The
# tree stage stitches them again in clock leaf order (scan_order.tcl),
# with the same heads and scan outputs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]

source [file join [file dirname [info script]] clock_source.tcl]

# Chains 0 to 3 enter on link A in the west half, 4 to 7 on link B in the
# east half. Each half is cut into four bands from south to north, and a
# band is walked in rows of 30 um, turning at each end.
set row_pitch [expr {30 * $dbu}]
set by_x [lsort -integer -index 1 $flops]
set half [expr {$flop_count / 2}]
set halves [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]
set chains {}
foreach side {0 1} {
  set members [lsort -integer -index 2 [lindex $halves $side]]
  set count [llength $members]
  for {set band 0} {$band < 4} {incr band} {
    set first [expr {$band * $count / 4}]
    set last [expr {($band + 1) * $count / 4 - 1}]
    set rows [dict create]
    foreach flop [lrange $members $first $last] {
      dict lappend rows [expr {[lindex $flop 2] / $row_pitch}] $flop
    }
    set order {}
    set eastward [expr {$side == 0}]
    foreach row [lsort -integer [dict keys $rows]] {
      set sorted [lsort -integer -index 1 [dict get $rows $row]]
      if {!$eastward} {
        set sorted [lreverse $sorted]
      }
      foreach flop $sorted {
        lappend order [lindex $flop 0]
      }
      set eastward [expr {!$eastward}]
    }
    # Each chain ends on a core clock flop, since the scan outputs are timed
    # to the core clock. Synchronizers name their first stage stage1_q, and
    # no chain ends there, or a scan output would carry a metastable value.
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      set last [lindex $order $index]
      if {![string match *.stage1_q* [$last getName]] && [clock_source $last] eq "u_pad_core_clk"} {
        break
      }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains $order
  }
}

# scan in from the link pads, scan out to the placeholder buffers
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < 4} {
    set pad u_pad_link_a_data_$chain
  } else {
    set pad u_pad_link_b_data_[expr {$chain - 4}]
  }
  set previous [[[$block findInst $pad] findITerm p2c] getNet]
  set position 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_chain_${chain}_$position]
    }
    set previous [$output getNet]
    incr position
  }

  set scan_out ""
  foreach inst [$block getInsts] {
    if {[string match *u_test_ctrl?u_scan_out_$chain [$inst getName]]} {
      set scan_out $inst
    }
  }
  if {$scan_out eq ""} {
    error "scan_stitch: no scan output buffer for chain $chain"
  }
  # The placeholder is kept from buffer removal, so it is freed to rewire.
  set input [$scan_out findITerm A]
  set tie_net [$input getNet]
  $scan_out setDoNotTouch 0
  $input disconnect
  $input connect $previous
  $scan_out setDoNotTouch 1
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan_stitch: chain $chain from $pad, [llength [lindex $chains $chain]] flops, out through [$scan_out getName]"
}
