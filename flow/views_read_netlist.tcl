# Read-back of one netlist in the router

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set ports [llength [$block getBTerms]]
if {$instances != $::env(VIEWS_INSTANCES) || $ports != $::env(VIEWS_PORTS)} {
  error "views: [file tail $::env(VIEWS_NETLIST)] has $instances instances and $ports ports, the layout $::env(VIEWS_INSTANCES) and $::env(VIEWS_PORTS)"
}
puts "views: netlist [file tail $::env(VIEWS_NETLIST)], $instances instances, [llength [$block getNets]] nets, $ports ports"
