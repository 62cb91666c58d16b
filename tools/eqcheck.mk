# Equivalence of the last CI flow netlist with the RTL: laypnr writes the
# placed database as Verilog, gatesyn ref writes the reference, and eqcheck
# proves the two equal.

EQUIV_DIR := build/constraints/eqcheck
EQUIV_ODB ?= $(RESULTS)/3_3_place_gp.odb
EQUIV_NETLIST := $(EQUIV_DIR)/placed.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages

$(EQUIV_NETLIST): $(EQUIV_ODB) tools/eqcheck/netlist.tcl
	@mkdir -p $(EQUIV_DIR)
	PLACED_ODB=$(EQUIV_ODB) PLACED_NETLIST=$@ laypnr -exit -no_splash tools/eqcheck/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	tools/eqcheck/equiv.sh $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_DIR)/run
