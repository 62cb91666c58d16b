# Hand-off views of the final layout, each read back once

VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/logs
VIEWS_THREADS := 4

# The final database is named by its full path, so that make here only
# compares dates and never rebuilds the flow's own files.
FINAL := $(CURDIR)/$(RESULTS)
FINAL_ODB := $(FINAL)/6_final.odb
FINAL_DEF := $(FINAL)/6_final.def
FINAL_SPEF := $(FINAL)/6_final.spef
FINAL_GDS := $(CURDIR)/$(CHIP_GDS)

# kit views by corner
KIT_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_LIBS_slow := $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
VIEW_LIBS_typ := $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIB_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
VIEW_LIBS_fast := $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIB_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
VIEW_LEFS := $(PICTURE_LEFS)

# Extraction rules
# The final SPEF comes from the kit's reference rules, which have a nominal
# corner alone. The kit's second set, derived with Magic, has min, nom and
# max, and is extracted here as well.
RCX_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
VIEWS_EXTRA_RULES := min.magic $(RCX_DIR)/ihp-sg13g2.min.magic.rules \
  nom.magic $(RCX_DIR)/ihp-sg13g2.nom.magic.rules \
  max.magic $(RCX_DIR)/ihp-sg13g2.max.magic.rules

# modes and their constraints
VIEW_MODES := func shift capture bist
VIEW_SDC_func := constraints/func.sdc constraints/func_reset.sdc
VIEW_SDC_shift := constraints/shift.sdc
VIEW_SDC_capture := constraints/capture.sdc
VIEW_SDC_bist := constraints/bist.sdc

VIEW_CORNERS := slow typ fast
VIEW_GDS := $(VIEWS_DIR)/$(DESIGN).gds
VIEW_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEW_PHYSICAL := $(VIEWS_DIR)/$(DESIGN)_physical.v
VIEW_COUNTS := $(VIEWS_DIR)/counts.txt
VIEW_SPEFS := $(VIEWS_DIR)/$(DESIGN).nom.spef $(foreach c,min nom max,$(VIEWS_DIR)/$(DESIGN).$(c).magic.spef)
VIEW_LIBERTY := $(foreach c,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(c).lib)
VIEW_SDCS := $(foreach m,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(m).sdc)

count = $(shell awk '$$1 == "$(1)" {print $$2}' $(VIEW_COUNTS))

# A read-back passes only on exit 0, no error in its log and its own line.
define read_back
mkdir -p $(VIEWS_WORK); start=$$(date +%s); \
if ! $(2) > $(VIEWS_WORK)/$(1).log 2>&1; then echo "views: $(1) read-back failed, see $(VIEWS_WORK)/$(1).log"; exit 1; fi; \
if grep -E '^(\[ERROR|Error|ERROR)' $(VIEWS_WORK)/$(1).log; then echo "views: $(1) read-back logged an error"; exit 1; fi; \
grep -E '^views: $(3)' $(VIEWS_WORK)/$(1).log || { echo "views: $(1) read-back has no line 'views: $(3)'"; exit 1; }; \
echo "views: $(1) read back in $$(( $$(date +%s) - start )) s";
endef

.PHONY: views views-check pinout

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL) $(VIEW_SPEFS) $(VIEW_LIBERTY) $(VIEW_SDCS)
	$(MAKE) --no-print-directory views-check

# chip GDS, read back in KLayout
GDS_READ = python3 -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
  tops = [cell.name for cell in layout.top_cells()]; box = layout.top_cell().dbbox(); \
  print("views: gds top cells", " ".join(tops), f"{box.width():.2f} by {box.height():.2f} um") if tops == ["$(DESIGN)"] else sys.exit(f"Error: top cells {tops}")'
$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.new
	@$(call read_back,gds,$(GDS_READ) $@.new,gds top cells)
	mv $@.new $@

# abstract, netlists and the extra parasitics, from one session
$(VIEW_COUNTS): $(FINAL_ODB) flow/views_write.tcl flow/port_parasitics.tcl
	@mkdir -p $(VIEWS_WORK)
	rm -f $(VIEW_COUNTS)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_EXTRA_RULES='$(VIEWS_EXTRA_RULES)' \
	  $(PNR_EXE) -threads $(VIEWS_THREADS) -exit flow/views_write.tcl > $(VIEWS_WORK)/write.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/write.log; exit 1; }
	grep '^views:' $(VIEWS_WORK)/write.log

$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL) $(filter %.magic.spef,$(VIEW_SPEFS)): $(VIEW_COUNTS)
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

$(VIEWS_DIR)/$(DESIGN).nom.spef: $(FINAL_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Liberty, one corner a session, all on the nominal parasitics
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN).nom.spef $(VIEW_SDC_func) flow/views_liberty.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_LIBS='$(VIEW_LIBS_$*)' VIEWS_ODB=$(FINAL_ODB) VIEWS_SDC='$(VIEW_SDC_func)' \
	  VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN).nom.spef \
	  VIEWS_CORNER=$* VIEWS_MODEL=$@.new \
	  $(PNR_EXE) -threads $(VIEWS_THREADS) -exit flow/views_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	mv $@.new $@

# constraints by mode, as sign-off reads them
define sdc_rule
$(VIEWS_DIR)/$(DESIGN)_$(1).sdc: $(VIEW_SDC_$(1))
	@mkdir -p $(VIEWS_DIR)
	{ echo '# $(DESIGN) $(1) mode, generated by make views from $$^'; for file in $$^; do echo; cat $$$$file; done; } > $$@
endef
$(foreach m,$(VIEW_MODES),$(eval $(call sdc_rule,$(m))))

# Read-backs
# LEF and netlists into the router, Liberty into the timer alone, and
# every mode and every SPEF with the netlist into the timer.
views-check:
	@$(call read_back,lef,VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_LEF=$(VIEW_LEF) VIEWS_DESIGN=$(DESIGN) \
	  VIEWS_PORTS=$(call count,signal_ports) $(PNR_EXE) -exit flow/views_read_lef.tcl,lef macro $(DESIGN))
	@$(call read_back,netlist,VIEWS_LEFS='$(VIEW_LEFS)' VIEWS_NETLIST=$(VIEW_NETLIST) VIEWS_DESIGN=$(DESIGN) \
	  VIEWS_INSTANCES=$(call count,instances_logical) VIEWS_PORTS=$(call count,signal_ports) \
	  $(PNR_EXE) -threads $(VIEWS_THREADS) -exit flow/views_read_netlist.tcl,netlist $(notdir $(VIEW_NETLIST)))
	@$(call read_back,physical,VIEWS_LEFS='$(VIEW_LEFS)' VIEWS_NETLIST=$(VIEW_PHYSICAL) VIEWS_DESIGN=$(DESIGN) \
	  VIEWS_INSTANCES=$(call count,instances_physical) VIEWS_PORTS=$(call count,ports) \
	  $(PNR_EXE) -threads $(VIEWS_THREADS) -exit flow/views_read_netlist.tcl,netlist $(notdir $(VIEW_PHYSICAL)))
	@$(foreach c,$(VIEW_CORNERS),$(call read_back,liberty_$(c)_read,VIEWS_MODEL=$(VIEWS_DIR)/$(DESIGN)_$(c).lib \
	  VIEWS_DESIGN=$(DESIGN) VIEWS_PORTS=$(call count,signal_ports) VIEWS_WORK=$(VIEWS_WORK) VIEWS_CORNER=$(c) \
	  sta -no_init -exit flow/views_read_liberty.tcl,liberty $(c) cell $(DESIGN)))
	@$(foreach m,$(VIEW_MODES),$(call read_back,timing_$(m),VIEWS_LEFS='$(VIEW_LEFS)' VIEWS_LIBS='$(VIEW_LIBS_slow)' \
	  VIEWS_NETLIST=$(VIEW_NETLIST) VIEWS_DESIGN=$(DESIGN) VIEWS_SDC=$(VIEWS_DIR)/$(DESIGN)_$(m).sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN).nom.spef VIEWS_CORNER=slow \
	  $(PNR_EXE) -threads $(VIEWS_THREADS) -exit flow/views_read_timing.tcl,timing $(DESIGN)_$(m).sdc))
	@$(foreach c,min:fast nom:typ max:slow,$(call read_back,timing_$(word 1,$(subst :, ,$(c)))_magic,VIEWS_LEFS='$(VIEW_LEFS)' \
	  VIEWS_LIBS='$(VIEW_LIBS_$(word 2,$(subst :, ,$(c))))' VIEWS_NETLIST=$(VIEW_NETLIST) VIEWS_DESIGN=$(DESIGN) \
	  VIEWS_SDC=$(VIEWS_DIR)/$(DESIGN)_func.sdc VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN).$(word 1,$(subst :, ,$(c))).magic.spef \
	  VIEWS_CORNER=$(word 2,$(subst :, ,$(c))) \
	  $(PNR_EXE) -threads $(VIEWS_THREADS) -exit flow/views_read_timing.tcl,timing $(DESIGN)_func.sdc))
	@for corner in $(VIEW_CORNERS); do grep '^views: liberty' $(VIEWS_WORK)/liberty_$${corner}_read.log; done \
	  | awk '{delay[$$3] = $$(NF - 1)} END {print "views: core_clk to result_data[0], slow " delay["slow"] ", typ " delay["typ"] ", fast " delay["fast"] " ns"; \
	    if (!(delay["fast"] < delay["typ"] && delay["typ"] < delay["slow"])) {print "views: the corner models are out of order"; exit 1}}'
	@echo "views: all views in $(VIEWS_DIR) read back"

# pinout of the final layout
STITCH_LOG_FILE := $(CURDIR)/$(LOGS)/3_3_place_gp.log
pinout: doc/pinout.rst

doc/pinout.rst: $(FINAL_DEF) $(STITCH_LOG_FILE) scripts/pinout.tcl
	@mkdir -p build/views/logs
	PINOUT_LEFS='$(VIEW_LEFS)' PINOUT_DEF=$(FINAL_DEF) PINOUT_STITCH_LOG=$(STITCH_LOG_FILE) \
	  PINOUT_LAYOUT=$(RESULTS)/6_final.def PINOUT_FILE=$@.new \
	  openroad -no_init -threads $(VIEWS_THREADS) -exit scripts/pinout.tcl > $(VIEWS_WORK)/pinout.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/pinout.log; rm -f $@.new; exit 1; }
	grep '^pinout:' $(VIEWS_WORK)/pinout.log
	mv $@.new $@
