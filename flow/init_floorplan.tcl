# Kept cells, then die and core size

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]

# Placeholder buffers stand where no logic drives them yet (scan outputs)
# or where a clock leaves the core, and buffer removal would take them.
foreach inst [$block getInsts] {
  if {[string match *u_scan_out_* [$inst getName]] || [string match *u_result_clk_buf [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# die and core size
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, flops counted as scan flops
set cell_area 0.0
set macro_area 0.0
set macro_width [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::scan_cell_map $name]} {
    set master [[ord::get_db] findMaster [dict get $::scan_cell_map $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob [$master getType] {
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
      dict set macro_width $name [expr {double([$master getWidth]) / $dbu}]
    }
    CORE* {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}

# core side from utilization
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set side_by_area [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# Each edge row holds two wide macros with a slot between them, which
# must keep two halos and a channel for the logic that it serves.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set slot [expr {2 * $halo + $::env(FLOORPLAN_SLOT_MIN)}]
set side_by_rows 0.0
dict for {name width} $macro_width {
  if {[string match *_2P_* $name] || [string match *_256x64_* $name]} {
    set side_by_rows [expr {max($side_by_rows, 2 * $width + $slot)}]
  }
}

# Round to a whole number of sites and rows, so the core corners sit on both grids.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
set step [expr {$site_width * $row_height / [gcd $site_width $row_height]}]
set side [expr {int(ceil(max($side_by_area, $side_by_rows) * $dbu / $step)) * $step}]

# fixed outline
if {[info exists ::env(FLOORPLAN_CORE_SIDE)]} {
  set fixed [expr {int(round($::env(FLOORPLAN_CORE_SIDE) * $dbu))}]
  if {$fixed % $step != 0 || $fixed < $side_by_rows * $dbu} {
    error "init_floorplan: fixed core side $::env(FLOORPLAN_CORE_SIDE) um is off the site and row grid or too short for the macro rows"
  }
  set side $fixed
}

# pad ring depth plus room for the core ring
set pad_depth [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH)}]
set margin [expr {int(ceil(double($pad_depth + $::env(FLOORPLAN_RING_SPACE)) * $dbu / $step)) * $step}]
set die [expr {$side + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 [expr {double($die) / $dbu}] [expr {double($die) / $dbu}]]
set ::env(CORE_AREA) [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
  [expr {double($margin + $side) / $dbu}] [expr {double($margin + $side) / $dbu}]]

puts [format "init_floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "init_floorplan: core side %.2f um by area, %.2f um by macro rows, %.2f um used" \
  $side_by_area $side_by_rows [expr {double($side) / $dbu}]]
puts [format "init_floorplan: utilization %.1f%%, die %.2f um" \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / double($side) / $side}] [expr {double($die) / $dbu}]]
