# Clock tree, routing, GDS and sign-off

# The tools' own options reach the stages through the environment, so a
# copy of them stands in the input folder as a stage input.
.PHONY: backend-inputs
backend-inputs: flow-inputs
	@printf '%s\n' 'CTS_TOOL_ARGS = $(CTS_TOOL_ARGS)' 'EXTRACT_TOOL_ARGS = $(EXTRACT_TOOL_ARGS)' > $(INPUT_DIR)/tool_options.new
	@cmp -s $(INPUT_DIR)/tool_options.new $(INPUT_DIR)/tool_options.txt \
	  && rm $(INPUT_DIR)/tool_options.new || mv $(INPUT_DIR)/tool_options.new $(INPUT_DIR)/tool_options.txt

.PHONY: cts global-route detailed-route route final
cts: backend-inputs
	$(FLOW) $(CURDIR)/$(RESULTS)/4_cts.odb

global-route: backend-inputs
	$(FLOW) $(CURDIR)/$(RESULTS)/5_1_grt.odb

detailed-route: backend-inputs
	$(FLOW) $(CURDIR)/$(RESULTS)/5_2_route.odb

route: backend-inputs
	$(FLOW) $(CURDIR)/$(RESULTS)/5_route.odb

final: backend-inputs
	$(FLOW) $(CURDIR)/$(RESULTS)/6_final.def

