# Stage inputs that the make flow does not list itself. Every file here is
# a copy that changes only with its content, so a stage is redone only
# when what it reads has changed.

FLOW_INPUTS := $(dir $(DESIGN_CONFIG))

$(RESULTS_DIR)/1_synth.odb: $(FLOW_INPUTS)1_2_yosys.v $(FLOW_INPUTS)1_2_yosys.sdc
$(RESULTS_DIR)/2_1_floorplan.odb: $(FLOW_INPUTS)config.mk $(FLOW_INPUTS)init_floorplan.tcl \
  $(FLOW_INPUTS)scan_cells.tcl $(FLOW_INPUTS)scan_swap.tcl $(FLOW_INPUTS)tracks.tcl \
  $(FLOW_INPUTS)route_layers.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_INPUTS)scan_stitch.tcl $(FLOW_INPUTS)clock_source.tcl
$(RESULTS_DIR)/3_4_place_resized.odb: $(FLOW_INPUTS)place_trees.tcl $(FLOW_INPUTS)static_trees.tcl \
  $(FLOW_INPUTS)clock_source.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(FLOW_INPUTS)cts.tcl $(FLOW_INPUTS)post_cts.tcl $(FLOW_INPUTS)sram_clock.tcl $(FLOW_INPUTS)clock_source.tcl $(FLOW_INPUTS)tool_options.txt \
  $(FLOW_INPUTS)scan_order.tcl \
  $(FLOW_INPUTS)static_trees.tcl \
  $(FLOW_INPUTS)scan_hold.tcl $(FLOW_INPUTS)func_reset.sdc $(FLOW_INPUTS)shift.sdc $(FLOW_INPUTS)capture.sdc $(FLOW_INPUTS)bist.sdc
$(RESULTS_DIR)/5_1_grt.odb: $(FLOW_INPUTS)global_route.tcl $(FLOW_INPUTS)tool_hooks.txt
$(RESULTS_DIR)/5_3_fillcell.odb: $(FLOW_INPUTS)eco.tcl $(FLOW_INPUTS)recover.tcl $(FLOW_INPUTS)port_parasitics.tcl $(FLOW_INPUTS)tool_options.txt \
  $(FLOW_INPUTS)scan_hold.tcl $(FLOW_INPUTS)func_reset.sdc $(FLOW_INPUTS)shift.sdc $(FLOW_INPUTS)capture.sdc $(FLOW_INPUTS)bist.sdc
$(LOG_DIR)/6_report.log: $(FLOW_INPUTS)final.tcl $(FLOW_INPUTS)port_parasitics.tcl $(FLOW_INPUTS)tool_options.txt
