# Clock tree repair on the global route
#
# The tree is balanced on placement estimates. On one netlist the global
# route then spread the core clock from 0.40 to 0.80 ns, and laypnr's own
# repair_clock_tree brought it back to 0.51 ns on the routed estimate. The
# incremental session reroutes the nets that the repair changes.
global_route -start_incremental
repair_clock_tree -max_skew 0.35 -rounds 4 -more_rounds
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_skew -digits 3 -clock core_clk
