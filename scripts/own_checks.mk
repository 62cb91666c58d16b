# Project checks beside sign-off

include tools/simulation.mk

FIGURES_DIR := build/figures
LAYOUT_DIR := $(FIGURES_DIR)/layout
# The chains are stitched by location after global placement and again in
# clock leaf order at the tree stage, whose log gives their lengths.
STITCH_LOG ?= $(LOGS)/4_1_cts.log

# kit views by corner
SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/verilog/$(m).v)
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
CORNER_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
CORNER_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
CORNER_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

.PHONY: own-checks own-layout own-netlist own-scan-shift own-reset-x own-bist-pads own-clock-skew own-utilization own-power \
  power-workloads own-current-density own-antenna

own-checks: own-layout
	@failed=""; \
	for check in own-scan-shift own-reset-x own-bist-pads own-clock-skew own-utilization own-power own-current-density own-antenna; do \
	  $(MAKE) --no-print-directory $$check LAYOUT_KEEP=1 || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Snapshot of the flow's latest stage, its placement, the stitching log and
# the final parasitics, so that a flow run beside the checks cannot mix them.
# own-checks takes one snapshot for all checks (LAYOUT_KEEP).
own-layout:
	@mkdir -p $(LAYOUT_DIR)
	@if [ "$(LAYOUT_KEEP)" = 1 ] && [ -r $(LAYOUT_DIR)/stage.txt ]; then echo "layout: $$(cat $(LAYOUT_DIR)/stage.txt)"; exit 0; fi; \
	stage=$$(scripts/own_stage_db.sh $(RESULTS)) || exit 1; \
	cp $$stage $(LAYOUT_DIR)/stage.odb && cp $(RESULTS)/3_place.odb $(LAYOUT_DIR)/placed.odb || exit 1; \
	cp $(STITCH_LOG) $(LAYOUT_DIR)/stitch.log || exit 1; \
	rm -f $(LAYOUT_DIR)/final.spef; \
	if [ "$$(basename $$stage)" = 6_final.odb ] && [ -r $(RESULTS)/6_final.spef ]; then cp $(RESULTS)/6_final.spef $(LAYOUT_DIR)/final.spef; fi; \
	echo $$stage > $(LAYOUT_DIR)/stage.txt; \
	echo "layout: $$stage"

LAYOUT_STAGE = $(shell cat $(LAYOUT_DIR)/stage.txt)
LAYOUT_SPEF = $(wildcard $(LAYOUT_DIR)/final.spef)
PARASITICS = $(if $(LAYOUT_SPEF),extracted,placement estimate)
TREE_BUILT = $(if $(filter 3_place.odb,$(notdir $(LAYOUT_STAGE))),0,1)

# netlist of the snapshot; SIM_NETLIST may name another for the simulations
NETLIST := $(FIGURES_DIR)/netlist/$(DESIGN).v
SIM_NETLIST ?= $(NETLIST)
# The netlist file is replaced only when it changes, so that the power
# workloads on it are not simulated again for a layout with the same cells.
own-netlist: own-layout
	@mkdir -p $(dir $(NETLIST))
	NETLIST_DB=$(LAYOUT_DIR)/stage.odb NETLIST_FILE=$(NETLIST).new timeout 300 $(PNR_EXE) -exit scripts/own_netlist.tcl \
	  > $(FIGURES_DIR)/netlist/netlist.log 2>&1 || { tail -5 $(FIGURES_DIR)/netlist/netlist.log; exit 1; }
	@if cmp -s $(NETLIST).new $(NETLIST); then rm $(NETLIST).new; else mv $(NETLIST).new $(NETLIST); fi

# scan shift through every chain at 25 MHz
SCAN_DIR := $(FIGURES_DIR)/scan
own-scan-shift: own-netlist
	@mkdir -p $(SCAN_DIR)
	@if [ $(TREE_BUILT) = 0 ]; then \
	  echo "scan shift: FAIL, the chains are ordered at the tree stage, and the latest stage is $(LAYOUT_STAGE)"; exit 1; fi
	scripts/own_scan_chains.sh $(LAYOUT_DIR)/stitch.log $(SIM_NETLIST) > $(SCAN_DIR)/chains.args
	printf '%s\n' $(SIM_CELL_MODELS) $(SRAM_MODELS) $(SIM_NETLIST) scripts/own_scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call simulate,$(SCAN_DIR)/files.f,own_scan_shift_tb,$(SCAN_DIR)/chains.args,$(SCAN_DIR)/shift.log,900) \
	  || { tail -20 $(SCAN_DIR)/shift.log; exit 1; }
	@grep -E '^chain ' $(SCAN_DIR)/shift.log
	@grep 'SCAN SHIFT PASS' $(SCAN_DIR)/shift.log

# control outputs after reset, four-state from an unknown start
RESET_X_DIR := $(FIGURES_DIR)/reset_x
own-reset-x: own-netlist
	@mkdir -p $(RESET_X_DIR)
	: > $(RESET_X_DIR)/empty.args
	printf '%s\n' $(SIM_CELL_MODELS) $(SRAM_MODELS) $(SIM_NETLIST) scripts/own_reset_x_tb.sv > $(RESET_X_DIR)/files.f
	$(call simulate,$(RESET_X_DIR)/files.f,own_reset_x_tb,$(RESET_X_DIR)/empty.args,$(RESET_X_DIR)/reset_x.log,300) \
	  || { tail -20 $(RESET_X_DIR)/reset_x.log; exit 1; }
	@grep 'RESET X PASS' $(RESET_X_DIR)/reset_x.log

# BIST status pads
# Done and fail are read in bist mode on the pads that the pinout names,
# once on the netlist as it is and once with a stuck SRAM read bit, where
# fail must rise. The pinout traces these pads in the timer, so its rule
# gets the slow Liberty here.
BIST_PADS_DIR := $(FIGURES_DIR)/bist_pads
BIST_PADS_TABLE ?= doc/pinout.rst
BIST_PADS_RUNS := good fault
doc/pinout.rst: export PINOUT_LIBS = $(CORNER_LIBS_slow)

own-bist-pads: own-netlist
	@mkdir -p $(BIST_PADS_DIR)
	@for status in done fail; do \
	  pads=$$(awk -v status="BIST $$status" '/^   \* - / {field = 0} /^   \* - |^     - / {field++} \
	    field == 2 {name = $$0} field == 9 && index($$0, status) {print name}' $(BIST_PADS_TABLE) \
	    | sed -n 's/^     - ``result_data\[\([0-7]\)\]``$$/\1/p'); \
	  if [ "$$(echo $$pads | wc -w)" != 1 ]; then echo "bist pads: FAIL, $(BIST_PADS_TABLE) gives '$$(echo $$pads)' for BIST $$status" >&2; exit 1; fi; \
	  echo "+$${status}_pad=$$pads"; \
	done > $(BIST_PADS_DIR)/good.args
	@{ cat $(BIST_PADS_DIR)/good.args; echo +define+BIST_FAULT; echo +expect_fail; } > $(BIST_PADS_DIR)/fault.args
	printf '%s\n' $(SIM_CELL_MODELS) $(SRAM_MODELS) $(SIM_NETLIST) scripts/own_bist_pads_tb.sv > $(BIST_PADS_DIR)/files.f
	@for run in $(BIST_PADS_RUNS); do \
	  $(call simulate,$(BIST_PADS_DIR)/files.f,own_bist_pads_tb,$(BIST_PADS_DIR)/$$run.args,$(BIST_PADS_DIR)/$$run.log,900) \
	    || { tail -20 $(BIST_PADS_DIR)/$$run.log; echo "bist pads: FAIL, $$run run"; exit 1; }; \
	  grep -q '^BIST PADS PASS' $(BIST_PADS_DIR)/$$run.log || { echo "bist pads: FAIL, no verdict in the $$run run"; exit 1; }; \
	  echo "$$run run: $$(grep '^bist pads: done after' $(BIST_PADS_DIR)/$$run.log)"; \
	done

# core clock skew and insertion delay, every mode and corner
SKEW_DIR := $(FIGURES_DIR)/skew
SKEW_LIMIT := 0.6
SKEW_MODES := func shift capture bist
SKEW_CORNERS := slow typ fast
own-clock-skew: own-layout
	@mkdir -p $(SKEW_DIR)
	@if [ $(TREE_BUILT) = 0 ]; then \
	  echo "clock skew: FAIL, no clock tree yet, the latest stage is $(LAYOUT_STAGE)"; exit 1; fi
	@echo "clock skew on $(LAYOUT_STAGE), $(PARASITICS)"
	@failed=0; \
	for mode in $(SKEW_MODES); do for corner in $(SKEW_CORNERS); do \
	  case $$corner in slow) libs='$(CORNER_LIBS_slow)';; typ) libs='$(CORNER_LIBS_typ)';; fast) libs='$(CORNER_LIBS_fast)';; esac; \
	  SKEW_LIBS="$$libs" SKEW_DB=$(LAYOUT_DIR)/stage.odb SKEW_SDC=constraints/$$mode.sdc SKEW_SPEF='$(LAYOUT_SPEF)' \
	  SKEW_RC=$(PLATFORM_DIR)/setRC.tcl SKEW_LIMIT=$(SKEW_LIMIT) SKEW_MODE=$$mode SKEW_CORNER=$$corner \
	    timeout 600 $(PNR_EXE) -exit scripts/own_clock_skew.tcl > $(SKEW_DIR)/$$mode.$$corner.log 2>&1 || failed=1; \
	  grep -A3 '^skew ' $(SKEW_DIR)/$$mode.$$corner.log || { echo "skew $$mode $$corner: FAIL, no result"; tail -5 $(SKEW_DIR)/$$mode.$$corner.log; failed=1; }; \
	done; done; exit $$failed

# core utilization of the placement
UTILIZATION_TARGET := 52
UTILIZATION_TOLERANCE := 2
own-utilization: own-layout
	@mkdir -p $(FIGURES_DIR)/utilization
	UTIL_DB=$(LAYOUT_DIR)/placed.odb UTIL_TARGET=$(UTILIZATION_TARGET) UTIL_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  timeout 300 $(PNR_EXE) -exit scripts/own_utilization.tcl > $(FIGURES_DIR)/utilization/utilization.log 2>&1; \
	  status=$$?; grep -E '^(core|utilization)' $(FIGURES_DIR)/utilization/utilization.log || tail -5 $(FIGURES_DIR)/utilization/utilization.log; exit $$status

# Switching activity of the sustained, virus and idle runs on the netlist.
# A run on the RTL gives the window that the bench prints. The netlist run
# dumps that window alone and goes on to the bench's verdict.
POWER_DIR := $(FIGURES_DIR)/power
POWER_RUNS := sustained virus idle
POWER_WINDOWS := $(POWER_RUNS:%=$(POWER_DIR)/%.window)
POWER_VCDS := $(POWER_RUNS:%=$(POWER_DIR)/%.vcd)
BENCH := tests/huacho_ccf_tb.sv

power-workloads: own-netlist
	@$(MAKE) --no-print-directory $(POWER_VCDS)
	@for run in $(POWER_RUNS); do echo "$$run: window $$(sed "s/ / to /" $(POWER_DIR)/$$run.window) ns, $(POWER_DIR)/$$run.vcd"; done

$(POWER_WINDOWS): $(POWER_DIR)/%.window: $(RTL_SOURCES) $(BENCH)
	@mkdir -p $(POWER_DIR)
	@rm -f $@
	@printf '%s\n' $(SIM_CELL_MODELS) $(SRAM_MODELS) $(RTL_SOURCES) $(BENCH) > $(POWER_DIR)/$*.rtl.f
	@echo "+test=$*" > $(POWER_DIR)/$*.rtl.args
	@$(call simulate,$(POWER_DIR)/$*.rtl.f,huacho_ccf_tb,$(POWER_DIR)/$*.rtl.args,$(POWER_DIR)/$*.rtl.log,600) \
	  || { tail -5 $(POWER_DIR)/$*.rtl.log; echo "power workloads: FAIL, the $* run fails on the RTL"; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/$*.rtl.log || { echo "power workloads: FAIL, no bench verdict in the $* run on the RTL"; exit 1; }
	@awk -v run=$* '$$1 == "FIGURE" && $$2 == run "_from_ns" { from = $$3; froms++ } \
	  $$1 == "FIGURE" && $$2 == run "_to_ns" { to = $$3; tos++ } \
	  END { if (froms != 1 || tos != 1 || from !~ /^[0-9]+$$/ || to !~ /^[0-9]+$$/ || to + 0 <= from + 0) exit 1; print from, to }' \
	  $(POWER_DIR)/$*.rtl.log > $@.new || { rm -f $@.new; echo "power workloads: FAIL, no window in the $* run"; exit 1; }
	@mv $@.new $@

# $dumpoff writes every net as unknown, so the dump is cut at that line.
# The cut dump must start and end exactly at the window (in picoseconds).
$(POWER_VCDS): $(POWER_DIR)/%.vcd: $(POWER_DIR)/%.window $(SIM_NETLIST) $(BENCH) scripts/own_power_dump.sv
	@rm -f $@ $(POWER_DIR)/$*.dump
	@printf '%s\n' $(SIM_CELL_MODELS) $(SRAM_MODELS) $(SIM_NETLIST) $(BENCH) scripts/own_power_dump.sv > $(POWER_DIR)/$*.netlist.f
	@read from to < $<; printf '+test=%s\n+dump_from_ns=%s\n+dump_to_ns=%s\n+dump_file=%s\n' $* $$from $$to $(POWER_DIR)/$*.dump \
	  > $(POWER_DIR)/$*.netlist.args
	@$(call simulate,$(POWER_DIR)/$*.netlist.f,huacho_ccf_tb own_power_dump,$(POWER_DIR)/$*.netlist.args,$(POWER_DIR)/$*.netlist.log,1800) \
	  || { tail -5 $(POWER_DIR)/$*.netlist.log; echo "power workloads: FAIL, the $* run fails on the netlist"; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/$*.netlist.log || { echo "power workloads: FAIL, no bench verdict in the $* run on the netlist"; exit 1; }
	@grep -q '^power dump: .* written' $(POWER_DIR)/$*.netlist.log && test -s $(POWER_DIR)/$*.dump \
	  || { rm -f $(POWER_DIR)/$*.dump; echo "power workloads: FAIL, no dump of the $* run"; exit 1; }
	@read from to < $<; awk -v from=$$from -v to=$$to -v out=$@.new \
	  '/^\$$timescale/ { scale = $$2 $$3 } /^\$$dumpoff/ { off = 1; exit } /^#/ { if (first == "") first = substr($$0, 2); last = substr($$0, 2) } \
	  { print > out } END { if (scale != "1ps" || !off || first == "" || first != from * 1000 || last != to * 1000) { print "first " first ", last " last ", scale " scale; exit 1 } }' \
	  $(POWER_DIR)/$*.dump || { rm -f $@.new; echo "power workloads: FAIL, the dump of the $* run does not cover its window"; exit 1; }
	@mv $@.new $@
	@rm $(POWER_DIR)/$*.dump

# Power of each run at the typical corner, by group and by unit
own-power: power-workloads
	@for run in $(POWER_RUNS); do \
	  POWER_LIBS='$(CORNER_LIBS_typ)' POWER_DB=$(LAYOUT_DIR)/stage.odb POWER_TREE_BUILT=$(TREE_BUILT) \
	  POWER_SDC=$(FLOW_SDC) POWER_SPEF='$(LAYOUT_SPEF)' POWER_RC=$(PLATFORM_DIR)/setRC.tcl \
	  POWER_SCOPE=huacho_ccf_tb/dut POWER_VCD=$(POWER_DIR)/$$run.vcd \
	  POWER_INSTANCES=$(POWER_DIR)/$$run.instances POWER_CELLS=$(POWER_DIR)/cells.txt \
	    timeout 900 $(PNR_EXE) -exit scripts/own_power.tcl > $(POWER_DIR)/$$run.rpt 2>&1 \
	    || { echo "power: FAIL, power of the $$run run"; tail -5 $(POWER_DIR)/$$run.rpt; exit 1; }; \
	done
	python3 scripts/power_by_unit.py --power-dir $(POWER_DIR) --runs $(POWER_RUNS) --cells $(POWER_DIR)/cells.txt \
	  --stage "$(notdir $(LAYOUT_STAGE)), $(PARASITICS)" > $(POWER_DIR)/by_unit.txt || { cat $(POWER_DIR)/by_unit.txt; exit 1; }
	@cat $(POWER_DIR)/by_unit.txt
	python3 scripts/own_power_figures.py --sustained $(POWER_DIR)/sustained.rpt --idle $(POWER_DIR)/idle.rpt \
	  --virus $(POWER_DIR)/virus.rpt --virus-vcd $(POWER_DIR)/virus.vcd \
	  --stage "$(notdir $(LAYOUT_STAGE)), $(PARASITICS)"

# DC current density of every supply segment and via array in sign-off's
# ir results, scaled from the virus power to 1.25 times it, against the
# technology LEF's limits
CURRENT_DENSITY_DIR := $(FIGURES_DIR)/current_density
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
own-current-density:
	@mkdir -p $(CURRENT_DENSITY_DIR)
	@python3 scripts/current_density.py --ir $(SIGNOFF_DIR)/ir --def $(RESULTS)/6_final.def \
	  --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) --scale 1.25 > $(CURRENT_DENSITY_DIR)/current_density.log 2>&1; \
	  status=$$?; cat $(CURRENT_DENSITY_DIR)/current_density.log; exit $$status

# The kit's antenna deck, run by the kit's own runner on the chip GDS that
# sign-off reads. Sign-off's drc leaves this deck out.
ANTENNA_DIR := $(FIGURES_DIR)/antenna
ANTENNA_GDS ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/$(DESIGN).toml", "rb"))["files"]["gds"])')
ANTENNA_TOP ?= $(DESIGN)
ANTENNA_TIMEOUT := 10800
KIT_DRC_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
own-antenna:
	@rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)
	@test -n "$(PYTHON_EXE)" -a -r "$(KIT_DRC_RUNNER)" || { echo "antenna: FAIL, no PYTHON_EXE or no runner at $(KIT_DRC_RUNNER)"; exit 1; }
	@test -n "$(ANTENNA_GDS)" -a -r "$(ANTENNA_GDS)" || { echo "antenna: FAIL, no chip GDS '$(ANTENNA_GDS)'"; exit 1; }
	@start=$$(date +%s); \
	timeout $(ANTENNA_TIMEOUT) $(PYTHON_EXE) $(KIT_DRC_RUNNER) --path=$(abspath $(ANTENNA_GDS)) --topcell=$(ANTENNA_TOP) \
	  --antenna_only --density_thr=$(THREADS) --run_dir=$(abspath $(ANTENNA_DIR))/run > $(ANTENNA_DIR)/antenna.log 2>&1; \
	status=$$?; \
	python3 scripts/antenna_markers.py --report $(ANTENNA_DIR)/run/$(basename $(notdir $(ANTENNA_GDS)))_$(ANTENNA_TOP)_antenna.lyrdb \
	  --log $(ANTENNA_DIR)/antenna.log --status $$status --seconds $$(( $$(date +%s) - start )) --timeout $(ANTENNA_TIMEOUT) \
	  --top $(ANTENNA_TOP) --gds $(ANTENNA_GDS) --counts $(ANTENNA_DIR)/counts.txt > $(ANTENNA_DIR)/markers.txt; \
	status=$$?; cat $(ANTENNA_DIR)/markers.txt; exit $$status
