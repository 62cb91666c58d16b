# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# macros by kind and channel
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[string match *labeler_a* $name]} {
    set channel a
  } elseif {[string match *labeler_b* $name]} {
    set channel b
  } else {
    set channel queue
  }
  switch -glob [$master getName] {
    *_2P_512x32_* { set kind prev_row }
    *_1P_256x16_* { set kind parent }
    *_1P_256x32_* { set kind intensity }
    *_1P_256x64_* { set kind [expr {$channel eq "queue" ? "queue" : "box"}] }
    default { error "floorplan: no place for macro $name" }
  }
  set key [expr {$kind eq "queue" ? "queue" : "${kind}_$channel"}]
  if {[dict exists $macros $key]} {
    error "floorplan: two macros for $key"
  }
  dict set macros $key $inst
}
foreach key {prev_row_a prev_row_b parent_a parent_b box_a box_b intensity_a intensity_b queue} {
  if {![dict exists $macros $key]} {
    error "floorplan: no macro found for $key"
  }
}

proc macro_width {inst} { [$inst getMaster] getWidth }
proc macro_height {inst} { [$inst getMaster] getHeight }

# Corners go down onto the routing track grid. Off the manufacturing grid,
# the power grid's vias onto the macro pins would be dropped.
proc snap {value pitch} {
  set step [expr {round($pitch * [[ord::get_db_block] getDbUnitsPerMicron])}]
  expr {($value / $step) * $step}
}

proc place_macro_at {inst x y orient} {
  set x [snap $x 0.48]
  set y [snap $y 0.42]
  $inst setOrient $orient
  $inst setLocation $x $y
  # setLocation moves the origin; put the box where it was asked for
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# The left column holds, bottom to top, the previous-row memory, the find
# band, the parent table, the middle, the intensity memory, the record band
# and the box memory. A quarter of the free height goes to each band and
# half to the middle.
set free [expr {($core_y1 - $core_y0) - [macro_height [dict get $macros prev_row_a]] \
  - [macro_height [dict get $macros parent_a]] - [macro_height [dict get $macros intensity_a]] \
  - [macro_height [dict get $macros box_a]]}]
set band [expr {$free / 4}]

# south edge: previous-row memories, pins up
set prev_height [macro_height [dict get $macros prev_row_a]]
place_macro_at [dict get $macros prev_row_a] $core_x0 $core_y0 MX
place_macro_at [dict get $macros prev_row_b] [expr {$core_x1 - [macro_width [dict get $macros prev_row_b]]}] $core_y0 MX

# parent tables above the find bands, pins down
set parent_y [expr {$core_y0 + $prev_height + $band}]
place_macro_at [dict get $macros parent_a] $core_x0 $parent_y R0
place_macro_at [dict get $macros parent_b] [expr {$core_x1 - [macro_width [dict get $macros parent_b]]}] $parent_y R0

# north edge: box memories, pins down
set box_y [expr {$core_y1 - [macro_height [dict get $macros box_a]]}]
place_macro_at [dict get $macros box_a] $core_x0 $box_y R0
place_macro_at [dict get $macros box_b] [expr {$core_x1 - [macro_width [dict get $macros box_b]]}] $box_y R0

# intensity memories below the record bands, pins up
set intensity_y [expr {$box_y - $band - [macro_height [dict get $macros intensity_a]]}]
place_macro_at [dict get $macros intensity_a] $core_x0 $intensity_y MX
set intensity_b_x [expr {$core_x1 - [macro_width [dict get $macros intensity_b]]}]
place_macro_at [dict get $macros intensity_b] $intensity_b_x $intensity_y MX

# B queue beside the B intensity memory on the matcher's side, one halo
# apart, pins up to the B record band
set queue [dict get $macros queue]
set queue_y [expr {$box_y - $band - [macro_height $queue]}]
place_macro_at $queue [expr {$intensity_b_x - $halo - [macro_width $queue]}] $queue_y MX

foreach key [lsort [dict keys $macros]] {
  set inst [dict get $macros $key]
  set box [$inst getBBox]
  puts [format "floorplan: %-12s %-40s %s %8.2f %8.2f" $key [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Unit regions. The link capture flops sit at their clock pad, so the
# forwarded clock reaches them on a short tree and their inputs stay within
# the pin budget. The result output flops and the result clock divider sit
# together at the result pads, since the outputs are timed against that
# forwarded clock. Regions are fences here: other cells stay out of them,
# so only these few flops get one.
proc unit_region {name x0 y0 x1 y1 patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "floorplan: region %-16s %8.2f %8.2f %8.2f %8.2f, %d cells" $name \
    [expr {double($x0) / [$block getDbUnitsPerMicron]}] [expr {double($y0) / [$block getDbUnitsPerMicron]}] \
    [expr {double($x1) / [$block getDbUnitsPerMicron]}] [expr {double($y1) / [$block getDbUnitsPerMicron]}] $members]
}

set strip [expr {round(60 * $dbu)}]
set reach [expr {round(200 * $dbu)}]
set link_a_y [[[$block findInst u_pad_link_a_clk] getBBox] yCenter]
unit_region link_a_capture $core_x0 [expr {$link_a_y - $reach}] [expr {$core_x0 + $strip}] [expr {$link_a_y + $reach}] \
  {u_core.u_link_rx_a.link_data_q* u_core.u_link_rx_a.link_valid_q*}
set link_b_y [[[$block findInst u_pad_link_b_clk] getBBox] yCenter]
unit_region link_b_capture [expr {$core_x1 - $strip}] [expr {$link_b_y - $reach}] $core_x1 [expr {$link_b_y + $reach}] \
  {u_core.u_link_rx_b.link_data_q* u_core.u_link_rx_b.link_valid_q*}

set result_x [[[$block findInst u_pad_result_clk] getBBox] xCenter]
unit_region result_output [expr {$result_x - $reach}] [expr {$core_y1 - 2 * $strip}] [expr {$result_x + $reach}] $core_y1 \
  {u_core.u_result_tx.result_data* u_core.u_result_tx.result_valid* u_core.u_result_tx.result_clk_q* u_core.u_result_tx.u_result_clk_buf}

