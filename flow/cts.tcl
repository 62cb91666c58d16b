# Clock sources before the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc move_cell {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Unit clock gates at the root, just inside the core above the clock pad,
# so that an idle unit stops its whole branch and not only its leaves.
set root_x [[[$block findInst u_pad_core_clk] getBBox] xCenter]
set gate_y [expr {[$core yMin] + 10 * $dbu}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_cg_*.u_cell [$inst getName]]} {
    lappend gates $inst
  }
}
set gate_pitch [expr {8 * $dbu}]
set gate_x [expr {$root_x - ([llength $gates] - 1) * $gate_pitch / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  move_cell $inst $gate_x $gate_y
  set gate_x [expr {$gate_x + $gate_pitch}]
}

# Link clock muxes beside their clock pads, at the capture flops' fence,
# so that each link domain gets a short tree of its own.
foreach side {a b} {
  set pad [[$block findInst u_pad_link_${side}_clk] getBBox]
  set mux [$block findInst u_core.u_test_ctrl.u_link_${side}_clock_mux.u_cell]
  if {$mux eq "NULL"} {
    error "cts: no clock mux for link $side"
  }
  if {$side eq "a"} {
    set x [expr {[$core xMin] + 70 * $dbu}]
  } else {
    set x [expr {[$core xMax] - 75 * $dbu}]
  }
  move_cell $mux $x [$pad yCenter]
}

detailed_placement

foreach inst [concat $gates [$block findInst u_core.u_test_ctrl.u_link_a_clock_mux.u_cell] \
  [$block findInst u_core.u_test_ctrl.u_link_b_clock_mux.u_cell]] {
  lassign [$inst getLocation] x y
  puts [format "cts: %-46s %8.2f %8.2f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
