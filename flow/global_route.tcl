# Clock tree repair, antennas and figures after global route

# The tools may even out the clock tree on the routed estimate.
if {[info exists ::env(GLOBAL_ROUTE_TOOL_TCL)] && $::env(GLOBAL_ROUTE_TOOL_TCL) ne ""} {
  source $::env(GLOBAL_ROUTE_TOOL_TCL)
}

repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
