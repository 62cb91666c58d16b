# Core utilization of the placed design

read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
  puts "utilization: FAIL, $::env(UTIL_DB) has no core area"
  exit 1
}

# Cells and macros inside the core; pad ring cells and fill are left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP CORE_ANTENNACELL BLOCK}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$unplaced > 0} {
  puts "utilization: FAIL, $unplaced cells are not placed"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(UTIL_TARGET)
set tolerance $::env(UTIL_TOLERANCE)
puts [format "core %.0f um2, standard cells %.0f um2 (%d), macros %.0f um2" $core_area $cell_area $cells $macro_area]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "utilization: %s, %.1f%% against %s%% +- %s" $verdict $utilization $target $tolerance]
exit [expr {$verdict ne "PASS"}]
