# Read-back of a netlist, its parasitics and one mode's constraints in the timer

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

set setup [format %.3f [worst_slack -max]]
set hold [format %.3f [worst_slack -min]]
puts "views: timing [file tail $::env(VIEWS_SDC)] [file tail $::env(VIEWS_SPEF)] $::env(VIEWS_CORNER), setup slack $setup ns, hold slack $hold ns"
