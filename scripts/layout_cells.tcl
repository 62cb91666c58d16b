# Every instance of a layout with its cell, type and area, and the core and die

source [file join [file dirname [info script]] csv_line.tcl]

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
  puts "layout cells: FAIL, $::env(LAYOUT_DB) has no core area"
  exit 1
}

# The file is written under a temporary name and renamed when complete, so
# that a crash leaves no file that looks whole.
set path $::env(LAYOUT_CELLS)
set out [open $path.partial w]
puts $out [csv_line {name cell type area_um2 sequential placed}]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $out [csv_line [list [$inst getName] [$master getName] [$master getType] [format %.4f $area] \
    [$master isSequential] [$inst isPlaced]]]
  incr count
}
close $out
if {$count == 0} {
  puts "layout cells: FAIL, no instance in $::env(LAYOUT_DB)"
  exit 1
}
file rename -force $path.partial $path

set out [open $::env(LAYOUT_OUTLINE) w]
puts $out [format "core_um2 %.4f" $core_area]
puts $out [format "core_width_um %.3f" [expr {double([$core dx]) / $dbu}]]
puts $out [format "die_um2 %.4f" $die_area]
puts $out "instances $count"
close $out
puts "layout cells: $count instances of $::env(LAYOUT_DB)"
