# Hold repair in every mode
#
# Sign-off times func, shift, capture and bist in modes of their own; the
# flow's stages read only the functional constraints. In the scan modes
# core_clk reaches every domain, the link domains through their clock
# muxes, about 3.5 ns after its pin at the slow corner, while the test pins
# count from that pin with a minimum input delay of 0 ns. The scan inputs
# into the first flop of each chain, the link data pads into the link
# receivers, the raw reset into the reset synchronizers and the paths
# between the core and the link domains then miss hold by up to 2.5 ns,
# which the functional constraints never show (the last whole sign-off run
# before this step).
#
# all_mode_scenes loads each mode's own constraints beside the functional
# ones, at the slow and the fast corner, so that a repair works across all
# of them at once and takes a hold buffer only where it keeps setup in
# every mode. The tree stage repairs hold so on placement estimates, and
# the routed ECO repairs again on the extracted wires, since the routed
# link trees arrive up to 0.3 ns later than estimated (scan-mode hold of
# -0.24 ns at the slow corner, sign-off run of the first layout with this
# step). The functional mode is the one that the flow goes on with.

proc all_mode_scenes {sdc_dir {parasitics {}}} {
  set ::clock_tree_built 1
  # The first mode replaces the session's own and drops its constraints,
  # which are read again under their name.
  set_mode func
  source $::env(CONSTRAINTS_SDC)
  source [file join $sdc_dir func_reset.sdc]
  set_propagated_clock [all_clocks]
  set spef {}
  if {$parasitics ne ""} {
    read_spef -name routed $parasitics
    set spef {-spef routed}
  }
  foreach mode {shift capture bist} {
    set_mode $mode
    read_sdc [file join $sdc_dir $mode.sdc]
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) {*}$spef
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) {*}$spef
  }
  set_mode func
}

proc all_mode_hold_repair {margin} {
  estimate_parasitics -placement
  all_mode_report "before the repair in every mode"
  repair_timing -hold -hold_margin $margin -verbose
  all_mode_report "after the repair in every mode"
  set_mode func
  set_scene slow
}

proc all_mode_report {label} {
  foreach mode {func shift capture bist} {
    set_mode $mode
    set_scene [expr {$mode eq "func" ? "slow" : "${mode}_slow"}]
    puts "all_mode_hold: $label, mode $mode"
    report_checks -path_delay min -group_path_count 1 -format end
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
