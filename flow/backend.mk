# Clock tree, routing, GDS and sign-off

# The tools' own options and hooks reach the stages through the
# environment, so a copy of them stands in the input folder as a stage input.
.PHONY: backend-inputs
backend-inputs: flow-inputs
	@printf '%s\n' 'CTS_TOOL_ARGS = $(CTS_TOOL_ARGS)' 'EXTRACT_TOOL_ARGS = $(EXTRACT_TOOL_ARGS)' \
	  'ECO_HOLD_TOOL_ARGS = $(ECO_HOLD_TOOL_ARGS)' \
	  'TREE_REPAIR_TOOL_ARGS = $(TREE_REPAIR_TOOL_ARGS)' > $(INPUT_DIR)/tool_options.new
	@cmp -s $(INPUT_DIR)/tool_options.new $(INPUT_DIR)/tool_options.txt \
	  && rm $(INPUT_DIR)/tool_options.new || mv $(INPUT_DIR)/tool_options.new $(INPUT_DIR)/tool_options.txt
	@{ echo 'GLOBAL_ROUTE_TOOL_TCL = $(GLOBAL_ROUTE_TOOL_TCL)'; cat $(GLOBAL_ROUTE_TOOL_TCL) /dev/null; } > $(INPUT_DIR)/tool_hooks.new
	@cmp -s $(INPUT_DIR)/tool_hooks.new $(INPUT_DIR)/tool_hooks.txt \
	  && rm $(INPUT_DIR)/tool_hooks.new || mv $(INPUT_DIR)/tool_hooks.new $(INPUT_DIR)/tool_hooks.txt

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

# chip GDS: the flow's stream, then the kit's seal ring and TopMetal fill,
# then our own Activ, GatPoly and Metal1 to Metal5 fill
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_KLAYOUT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
CHIP_GDS := $(RESULTS)/$(DESIGN).gds

# The make flow streams its GDS again on every call (its merge step has a
# phony prerequisite), which would redo the seal ring and fill each time,
# so the stream is asked for only when the final DEF is newer.
.PHONY: flow-gds chip-gds
flow-gds: backend-inputs
	$(FLOW) $(CURDIR)/$(RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) $(CURDIR)/$(RESULTS)/6_final.gds

$(RESULTS)/7_1_seal_ring.gds: $(RESULTS)/6_final.gds
	size=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit; exit}' $(RESULTS)/6_final.def); \
	$(KIT_KLAYOUT_RUN) -r $(KIT_SCRIPTS)/sealring.py -rd input=$< \
	  -rd width=$$size -rd height=$$size -rd output=$(CURDIR)/$@ > $(LOGS)/7_1_seal_ring.log 2>&1

$(RESULTS)/7_2_metal_fill.gds: $(RESULTS)/7_1_seal_ring.gds
	$(KIT_KLAYOUT_RUN) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(CURDIR)/$@ $< \
	  > $(LOGS)/7_2_metal_fill.log 2>&1

$(CHIP_GDS): $(RESULTS)/7_2_metal_fill.gds flow/fill.py
	klayout -zz -r flow/fill.py -rd input=$< -rd output=$@ > $(LOGS)/7_3_fill.log 2>&1
	grep '^fill:' $(LOGS)/7_3_fill.log

# Sign-off reads the final layout as OpenROAD's own database, which also
# names the pad and bond pad views that a DEF leaves to the reader.
SIGNOFF_ODB := $(RESULTS)/6_final_signoff.odb
$(SIGNOFF_ODB): $(RESULTS)/6_final.def flow/final_db.tcl
	FINAL_LEFS='$(PICTURE_LEFS)' FINAL_DEF=$< FINAL_ODB=$@ \
	  openroad -no_init -exit flow/final_db.tcl > $(LOGS)/6_final_signoff.log 2>&1

chip-gds: flow-gds
	$(MAKE) --no-print-directory $(CHIP_GDS) $(SIGNOFF_ODB)

# Sign-off: every result from the RTL to the chip GDS, the sign-off command
# on all checks and modes, then the project's own checks. Both always run,
# and either failing fails the target. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_DIR := build/signoff/$(DESIGN)

.PHONY: signoff
signoff: chip-gds
	status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || { echo "signoff: the project's own checks failed or did not run"; status=1; }; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	exit $$status

# Drop maps of both rails, drawn from the sign-off run's own ir results
# with the SRAMs, the feed points and the worst pin marked
IR_MAPS_DIR := build/figures/ir
.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_map.py --run $(SIGNOFF_DIR) --def $(RESULTS)/6_final.def --limits signoff/$(DESIGN).limits.toml \
	  --lef $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) --out $(IR_MAPS_DIR)

# Hold slack of the routed ECO's view (its stage database, its extraction
# and scan_hold.tcl's scenes) against a sign-off run's endpoint tables of
# the same layout, by mode and corner. HOLD_SPEF= (empty) with
# HOLD_STAGE_DB=4_cts.odb HOLD_STAGE_SDC=4_cts.sdc gives the tree stage's
# view on placement estimates instead.
HOLD_STAGE_DB ?= 5_2_eco.odb
HOLD_STAGE_SDC ?= 5_1_grt.sdc
HOLD_SPEF ?= $(CURDIR)/$(RESULTS)/5_2_eco.spef
HOLD_SIGNOFF ?= $(CURDIR)/build/so_slack/timing
HOLD_OUT ?= $(CURDIR)/build/hold_difference

.PHONY: hold-difference
hold-difference:
	HOLD_STAGE_DB=$(HOLD_STAGE_DB) HOLD_STAGE_SDC=$(HOLD_STAGE_SDC) HOLD_SPEF='$(HOLD_SPEF)' HOLD_SIGNOFF=$(HOLD_SIGNOFF) HOLD_OUT=$(HOLD_OUT) \
	  HOLD_INPUTS=$(CURDIR)/$(INPUT_DIR) \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/hold_difference.tcl RUN_LOG_NAME_STEM=hold_difference

# Hold cells (hold*) by stage: the tree stage, the global route, the routed
# ECO, with buffers and delay gates apart
HOLD_CELLS_DIR := build/hold_cells
HOLD_CELL_STAGES := 4_cts 5_1_grt 5_2_route 5_2_eco 6_final

.PHONY: hold-cells
hold-cells:
	@mkdir -p $(HOLD_CELLS_DIR)
	@touch $(HOLD_CELLS_DIR)/none.txt; previous=$(HOLD_CELLS_DIR)/none.txt; \
	for stage in $(HOLD_CELL_STAGES); do \
	  HOLD_CELLS_DB=$(RESULTS)/$$stage.odb HOLD_CELLS_LIST=$(HOLD_CELLS_DIR)/$$stage.txt \
	    $(PNR_EXE) -no_splash -exit scripts/hold_cell_list.tcl > $(HOLD_CELLS_DIR)/$$stage.log 2>&1 || exit 1; \
	  sort -o $(HOLD_CELLS_DIR)/$$stage.txt $(HOLD_CELLS_DIR)/$$stage.txt; \
	  cut -d' ' -f1 $$previous > $(HOLD_CELLS_DIR)/previous.names; \
	  printf '%-10s %5d hold cells, %5d buffers, %4d delay gates, %5d new\n' $$stage \
	    $$(wc -l < $(HOLD_CELLS_DIR)/$$stage.txt) $$(grep -c ' sg13g2_buf' $(HOLD_CELLS_DIR)/$$stage.txt) \
	    $$(grep -c ' sg13g2_dlygate' $(HOLD_CELLS_DIR)/$$stage.txt) \
	    $$(cut -d' ' -f1 $(HOLD_CELLS_DIR)/$$stage.txt | comm -13 $(HOLD_CELLS_DIR)/previous.names - | wc -l); \
	  previous=$(HOLD_CELLS_DIR)/$$stage.txt; \
	done
