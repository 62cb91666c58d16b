# Core clock skew and insertion delay at every flop and SRAM clock pin

foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
if {$::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} else {
  source $::env(SKEW_RC)
  estimate_parasitics -placement
}

# The skew limit is on the tree itself, so the SDC's OCV derates are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Clock gates are stages of the tree, not its sinks.
set sinks 0
set macro_pins 0
set earliest ""
set latest ""
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  set cell [get_property [get_property $pin instance] ref_name]
  set clocks [get_property $pin clocks]
  if {[string match *lgcp* $cell] || [llength $clocks] == 0 || "core_clk" ni [get_name $clocks]} {
    continue
  }
  incr sinks
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string match RM_IHPSG13* $cell]} {
    incr macro_pins
  } else {
    set flop_early [expr {[info exists flop_early] ? min($flop_early, $early) : $early}]
    set flop_late [expr {[info exists flop_late] ? max($flop_late, $late) : $late}]
  }
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early [get_full_name $pin]]
  }
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin]]
  }
}
if {$sinks == 0} {
  puts "skew: FAIL, no clock pin of core_clk found"
  exit 1
}

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set limit $::env(SKEW_LIMIT)
set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
set label "$::env(SKEW_MODE) $::env(SKEW_CORNER)"
puts [format "skew %s: %s, %.3f ns over %d pins, %d of them on SRAMs (limit %s ns), insertion delay %.3f to %.3f ns" \
  $label $verdict $skew $sinks $macro_pins $limit [lindex $earliest 0] [lindex $latest 0]]
puts [format "  flops alone %.3f ns, insertion delay %.3f to %.3f ns" [expr {$flop_late - $flop_early}] $flop_early $flop_late]
puts "  earliest [lindex $earliest 1]"
puts "  latest   [lindex $latest 1]"
exit [expr {$verdict ne "PASS"}]
