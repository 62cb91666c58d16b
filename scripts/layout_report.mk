# Layout report: cells by group, clock tree, hold cells, repair buffers,
# power by group and sign-off slack of one final layout
#
#   make layout-report [REPORT_RESULTS=DIR] [REPORT_FIGURES=DIR|none] [REPORT_SIGNOFF=report.json|none]

REPORT_RESULTS ?= $(RESULTS)
REPORT_FIGURES ?= $(FIGURES_DIR)
REPORT_SIGNOFF ?= $(SIGNOFF_DIR)/report.json
REPORT_SIGNOFF_LAYOUT ?= $(REPORT_RESULTS)/6_final_signoff.odb
REPORT_DIR := $(FIGURES_DIR)/layout_report
REPORT_RAW := $(REPORT_DIR)/raw

# stage layouts in flow order, for the stage that made each cell
REPORT_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_2_route 5_3_fillcell

# names and cells that the groups go by
REPORT_CLOCK_PORTS := core_clk link_a_clk link_b_clk
REPORT_GATE_CELLS := *lgcp*
REPORT_HOLD_NAMES := hold*
REPORT_DELAY_CELLS := sg13g2_dlygate*
REPORT_SCAN_DELAY_NAMES := scan_en_delay* scan_en_link_delay*
REPORT_REPAIR_NAMES := rebuffer* fanout* load_slew* max_cap* split* wire* planned_buffer* macro_slew*
REPORT_SLEW_NAMES := load_slew* max_cap*
REPORT_TEST_NAMES := scan_en_branch_* u_core.u_test_ctrl.*
REPORT_RESET_NAMES := *u_reset_*
REPORT_FANOUT_LIMIT := 8

# Slack through the repair buffers, in the functional mode at the slow
# corner, with the constraints that sign-off reads for that mode. Another
# cause script can stand in for repair_causes.tcl if it writes the same
# columns, with "timing" among its causes.
REPORT_SDC := constraints/func.sdc constraints/func_reset.sdc
REPORT_LIBS = $(CORNER_LIBS_slow)

quoted = $(foreach word,$(1),'$(word)')

# one step of the report: the router on one script, its log kept
define report_step
timeout 600 $(PNR_EXE) -exit $(1) > $(REPORT_RAW)/$(2).log 2>&1 \
  || { tail -5 $(REPORT_RAW)/$(2).log; echo "layout report: FAIL, $(2) ($(1))"; exit 1; }
endef

.PHONY: layout-report
# The final layout is copied first, so that a flow run beside the report
# cannot change it between the reads and its digest.
layout-report:
	@rm -rf $(REPORT_DIR)
	@mkdir -p $(REPORT_RAW)
	@for file in $(REPORT_RESULTS)/6_final.odb $(REPORT_RESULTS)/6_final.spef $(REPORT_STAGES:%=$(REPORT_RESULTS)/%.odb); do \
	  test -r $$file || { echo "layout report: FAIL, no $$file"; exit 1; }; \
	done
	@cp $(REPORT_RESULTS)/6_final.odb $(REPORT_RAW)/layout.odb
	@for stage in $(REPORT_STAGES); do \
	  LAYOUT_DB=$(REPORT_RESULTS)/$$stage.odb LAYOUT_CELLS=$(REPORT_RAW)/$$stage.cells.csv \
	  LAYOUT_OUTLINE=$(REPORT_RAW)/$$stage.outline.txt \
	    $(call report_step,scripts/layout_cells.tcl,$$stage.cells); \
	done
	@LAYOUT_DB=$(REPORT_RAW)/layout.odb LAYOUT_CELLS=$(REPORT_RAW)/6_final.cells.csv \
	  LAYOUT_OUTLINE=$(REPORT_RAW)/6_final.outline.txt \
	  $(call report_step,scripts/layout_cells.tcl,6_final.cells)
	@LAYOUT_DB=$(REPORT_RAW)/layout.odb TREE_CELLS=$(REPORT_RAW)/tree_cells.csv TREE_SINKS=$(REPORT_RAW)/tree_sinks.csv \
	  TREE_CLOCK_PORTS='$(REPORT_CLOCK_PORTS)' TREE_GATE_CELLS='$(REPORT_GATE_CELLS)' \
	  $(call report_step,scripts/tree_levels.tcl,tree_levels)
	@LAYOUT_DB=$(REPORT_RAW)/layout.odb HOLD_CHAINS=$(REPORT_RAW)/hold_chains.csv HOLD_NAMES='$(REPORT_HOLD_NAMES) $(REPORT_SCAN_DELAY_NAMES)' \
	  HOLD_CELLS='$(REPORT_DELAY_CELLS)' TREE_GATE_CELLS='$(REPORT_GATE_CELLS)' \
	  $(call report_step,scripts/hold_cells.tcl,hold_cells)
	@LAYOUT_DB=$(REPORT_RAW)/layout.odb REPAIR_BUFFERS=$(REPORT_RAW)/repair_buffers.csv \
	  REPAIR_LIBS='$(REPORT_LIBS)' REPAIR_SDC='$(REPORT_SDC)' REPAIR_SPEF=$(REPORT_RESULTS)/6_final.spef \
	  REPAIR_NAMES='$(REPORT_REPAIR_NAMES)' REPAIR_SLEW_NAMES='$(REPORT_SLEW_NAMES)' \
	  REPAIR_FANOUT_LIMIT=$(REPORT_FANOUT_LIMIT) \
	  $(call report_step,scripts/repair_causes.tcl,repair_causes)
	@python3 scripts/layout_report.py --layout $(REPORT_RAW)/layout.odb --layout-source $(REPORT_RESULTS)/6_final.odb \
	  --raw $(REPORT_RAW) --stages $(REPORT_STAGES) 6_final --out $(REPORT_DIR) \
	  --figures $(REPORT_FIGURES) --signoff $(REPORT_SIGNOFF) --signoff-layout $(REPORT_SIGNOFF_LAYOUT) \
	  --commit "$$(git describe --always --dirty)" --fanout-limit $(REPORT_FANOUT_LIMIT) \
	  --repair-timing "in the functional mode at the slow corner with $(REPORT_SDC) and the flow's extracted $(REPORT_RESULTS)/6_final.spef" \
	  --hold-names $(call quoted,$(REPORT_HOLD_NAMES)) --delay-cells $(call quoted,$(REPORT_DELAY_CELLS)) \
	  --scan-delay-names $(call quoted,$(REPORT_SCAN_DELAY_NAMES)) --repair-names $(call quoted,$(REPORT_REPAIR_NAMES)) \
	  --test-names $(call quoted,$(REPORT_TEST_NAMES)) --gate-cells $(call quoted,$(REPORT_GATE_CELLS)) \
	  --reset-names $(call quoted,$(REPORT_RESET_NAMES))
	@rm $(REPORT_RAW)/layout.odb

# The kit's bond pad exit markers (Pad.fR) of sign-off's drc run, which
# sign-off notes and does not count, listed by rule and by bond pad
#
#   make pad-markers [PAD_MARKERS_DRC=DIR] [PAD_MARKERS_SOURCE=text]

PAD_MARKERS_DRC ?= $(SIGNOFF_DIR)/drc
PAD_MARKERS_DEF ?= $(RESULTS)/6_final.def
PAD_MARKERS_SOURCE ?= $(PAD_MARKERS_DEF)
PAD_MARKERS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

.PHONY: pad-markers
pad-markers:
	python3 scripts/pad_markers.py --drc $(PAD_MARKERS_DRC) --def $(PAD_MARKERS_DEF) --lef $(PAD_MARKERS_LEFS) \
	  --source '$(PAD_MARKERS_SOURCE)' --output doc/pad_markers.rst.new \
	  || { rm -f doc/pad_markers.rst.new; exit 1; }
	mv doc/pad_markers.rst.new doc/pad_markers.rst

# Wire resistance and capacitance a micron of the routed signal nets: the
# routed length of each net against its extracted totals, beside the
# estimates that the stages before routing use
#
#   make wire-rc [WIRE_RC_RESULTS=DIR] [WIRE_RC_MIN_LENGTH=um]

WIRE_RC_RESULTS ?= $(RESULTS)
WIRE_RC_MIN_LENGTH ?= 300
WIRE_RC_DIR := $(FIGURES_DIR)/wire_rc

.PHONY: wire-rc
wire-rc:
	@mkdir -p $(WIRE_RC_DIR)
	@for file in $(WIRE_RC_RESULTS)/6_final.odb $(WIRE_RC_RESULTS)/6_final.spef; do \
	  test -r $$file || { echo "wire rc: FAIL, no $$file"; exit 1; }; \
	done
	@WIRE_DB=$(WIRE_RC_RESULTS)/6_final.odb WIRE_LENGTHS=$(WIRE_RC_DIR)/lengths.txt \
	  timeout 600 $(PNR_EXE) -exit scripts/wire_lengths.tcl > $(WIRE_RC_DIR)/lengths.log 2>&1 \
	  || { tail -3 $(WIRE_RC_DIR)/lengths.log; echo "wire rc: FAIL, lengths"; exit 1; }
	@python3 scripts/wire_rc.py --lengths $(WIRE_RC_DIR)/lengths.txt --spef $(WIRE_RC_RESULTS)/6_final.spef \
	  --min-length $(WIRE_RC_MIN_LENGTH) --estimates $(PLATFORM_DIR)/setRC.tcl > $(WIRE_RC_DIR)/wire_rc.txt \
	  || { cat $(WIRE_RC_DIR)/wire_rc.txt; exit 1; }
	@cat $(WIRE_RC_DIR)/wire_rc.txt
