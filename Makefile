# huacho-ccf: synthesis, floorplan and placement of the chip

DESIGN := huacho_ccf
THREADS := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# sources and constraints
RTL_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC ?= constraints/func.sdc
SDC_INCLUDE_DIR := /opt/signoff

# synthesis settings, slow corner
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
CLOCK_GATE_CELL := sg13g2_slgcp_1
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# build folders
FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
INPUT_DIR := $(FLOW_DIR)/inputs
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN)/base
LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/$(DESIGN)/base

# Content stamps: a stamp file is rewritten only when the digest of what
# it covers changes, so touching a file without changing it redoes nothing.
define update_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define copy_if_changed
@mkdir -p $(2)
@for file in $(1); do cmp -s $$file $(2)/$$(basename $$file) || cp $$file $(2)/; done
endef

.PHONY: FORCE
FORCE:

# synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call update_stamp,$@,$(RTL_SOURCES) $(FLOW_SDC) tools/synth.tcl,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR))
	grep -E 'FLOW-040|Error' $(SYNTH_DIR)/synth.log || true

.PHONY: synth
synth: $(SYNTH_DIR)/$(DESIGN).v

# flow inputs, copied only when changed
# The raw reset's bound and the test modes' constraints join them for the
# stages behind the tree.
FLOW_FILES := $(wildcard flow/*.tcl) flow/config.mk \
  constraints/func_reset.sdc constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc

.PHONY: flow-inputs
flow-inputs: synth
	$(call copy_if_changed,$(FLOW_FILES),$(INPUT_DIR))
	@mkdir -p $(RESULTS)
	@cmp -s $(SYNTH_DIR)/$(DESIGN).v $(INPUT_DIR)/1_2_yosys.v || cp $(SYNTH_DIR)/$(DESIGN).v $(INPUT_DIR)/1_2_yosys.v
	@cmp -s $(FLOW_SDC) $(INPUT_DIR)/1_2_yosys.sdc || cp $(FLOW_SDC) $(INPUT_DIR)/1_2_yosys.sdc
	@cmp -s $(INPUT_DIR)/1_2_yosys.v $(RESULTS)/1_2_yosys.v || cp $(INPUT_DIR)/1_2_yosys.v $(RESULTS)/1_2_yosys.v
	@cmp -s $(INPUT_DIR)/1_2_yosys.sdc $(RESULTS)/1_2_yosys.sdc || cp $(INPUT_DIR)/1_2_yosys.sdc $(RESULTS)/1_2_yosys.sdc

# The make flow would run its own synthesis for these two files; they are
# ours, so it is told they are up to date.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/stages.mk \
  DESIGN_CONFIG=$(CURDIR)/$(INPUT_DIR)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
  -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place global-place
floorplan: flow-inputs
	$(FLOW) $(CURDIR)/$(RESULTS)/2_floorplan.odb

global-place: flow-inputs
	$(FLOW) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb

place: flow-inputs
	$(FLOW) $(CURDIR)/$(RESULTS)/3_place.odb

# checks of the placed design
SLOW_LIBS := $(SYNTH_LIBS)
LAST_DB = $(lastword $(wildcard $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb))
PLACED_DEF := $(RESULTS)/3_place.def

.PHONY: ci-flow check-flow check-floorplan placed-views picture
# The checks read the detailed placement, a few seconds past global
# placement, since cells off their rows would show as cut off the rails.
ci-flow: place
	$(MAKE) --no-print-directory check-flow CHECK_STAGE_DB=$(RESULTS)/3_place.odb

check-flow:
	CHECK_DB=$(or $(CHECK_STAGE_DB),$(LAST_DB)) CHECK_SDC=$(FLOW_SDC) CHECK_LIBS='$(SLOW_LIBS)' \
	  $(PNR_EXE) -exit scripts/check_flow.tcl

check-floorplan:
	CHECK_DB=$(or $(CHECK_STAGE_DB),$(LAST_DB)) CHECK_CONFIG=flow/config.mk \
	  $(PNR_EXE) -exit scripts/check_floorplan.tcl

placed-views: $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/3_place.odb
	echo 'read_db $<; write_def $@' > $(FLOW_DIR)/write_def.tcl
	$(PNR_EXE) -exit $(FLOW_DIR)/write_def.tcl

# slow-corner timing of the placement, with the worst endpoints
.PHONY: timing
timing:
	TIMING_LIBS='$(SLOW_LIBS)' TIMING_DB=$(LAST_DB) TIMING_SDC=$(FLOW_SDC) \
	  TIMING_RC=$(PLATFORM_DIR)/setRC.tcl TIMING_PATHS=20 $(PNR_EXE) -exit scripts/report_timing.tcl

# global route of the placement, for congestion
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
.PHONY: congestion
congestion:
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) ROUTE_DB=$(LAST_DB) ROUTE_LAYERS=flow/route_layers.tcl \
	  ROUTE_REPORT=$(FLOW_DIR)/congestion.rpt $(PNR_EXE) -threads $(THREADS) -exit scripts/route_estimate.tcl \
	  > $(FLOW_DIR)/congestion.log 2>&1
	grep -A12 'Final congestion report' $(FLOW_DIR)/congestion.log

# layout picture: a DEF of the given stage, drawn by openroad
PICTURE_STAGE ?= 3_place
PICTURE_FILE ?= $(FLOW_DIR)/$(PICTURE_STAGE).png
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
picture:
	echo 'read_db $(RESULTS)/$(PICTURE_STAGE).odb; write_def $(FLOW_DIR)/$(PICTURE_STAGE).def' > $(FLOW_DIR)/write_def.tcl
	$(PNR_EXE) -exit $(FLOW_DIR)/write_def.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE).def \
	  PICTURE_FILE=$(PICTURE_FILE) PICTURE_WIDTH=$(or $(PICTURE_WIDTH),800) \
	  openroad -no_init -exit scripts/layout_picture.tcl

# The tools' include comes last: its rules read the folders above.
include tools/tools.mk
-include constraints/constraints.mk
-include flow/backend.mk
-include flow/views.mk
-include scripts/own_checks.mk
-include scripts/layout_report.mk
