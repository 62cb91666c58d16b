# Equivalence of the last CI flow netlist with the RTL: laypnr writes the
# placed database as Verilog, gatesyn ref writes the reference, and eqcheck
# proves the two equal. Units whose registers hold products are also
# synthesized alone and proved register by register.

EQUIV_DIR := build/constraints/eqcheck
EQUIV_ODB ?= $(RESULTS)/3_3_place_gp.odb
EQUIV_NETLIST := $(EQUIV_DIR)/placed.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_UNITS := ccf_classifier ccf_window_entry
EQUIV_UNIT_DIR := $(EQUIV_DIR)/units
EQUIV_UNIT_SDC := constraints/unit.sdc
export EQUIV_THREADS = $(THREADS)

$(EQUIV_NETLIST): $(EQUIV_ODB) tools/eqcheck/netlist.tcl
	@mkdir -p $(EQUIV_DIR)
	PLACED_ODB=$(EQUIV_ODB) PLACED_NETLIST=$@ laypnr -exit -no_splash tools/eqcheck/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1

# unit netlists, by the chip's synthesis script
$(EQUIV_UNIT_DIR)/%/synth/netlist.v: DESIGN = $*
$(EQUIV_UNIT_DIR)/%/synth/netlist.v: RTL_SOURCES = rtl/$*.sv
$(EQUIV_UNIT_DIR)/%/synth/netlist.v: FLOW_SDC = $(EQUIV_UNIT_SDC)
$(EQUIV_UNIT_DIR)/%/synth/netlist.v: rtl/%.sv tools/synth.tcl $(EQUIV_UNIT_SDC)
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(call synthesize,$(@D))
	mv $(@D)/$*.v $@

.PHONY: equiv equiv-chip $(addprefix equiv-,$(EQUIV_UNITS))
equiv: equiv-chip $(addprefix equiv-,$(EQUIV_UNITS))

equiv-chip: $(EQUIV_NETLIST)
	tools/eqcheck/equiv.sh $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_DIR)/run

$(addprefix equiv-,$(EQUIV_UNITS)): equiv-%: $(EQUIV_UNIT_DIR)/%/synth/netlist.v
	tools/eqcheck/unit.sh $* $< $(EQUIV_UNIT_DIR)/$*/synth/stages $(EQUIV_UNIT_DIR)/$*/run
