# Labeler unit bench: model cases, simulation, lint and a synthesis read
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/labeler
RTL       := $(ROOT)/rtl/ccf_clock_gate.sv $(ROOT)/rtl/ccf_labeler.sv $(ROOT)/rtl/ccf_labeler_record.sv $(ROOT)/rtl/ccf_labeler_lowest.sv
SRAM      ?= $(ROOT)/rtl/ccf_sram_2p_512x32.sv $(ROOT)/rtl/ccf_sram_1p_256x16.sv \
             $(ROOT)/rtl/ccf_sram_1p_256x32.sv $(ROOT)/rtl/ccf_sram_1p_256x64.sv
CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_LIBS ?= $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*_core_behavioral*.v) \
             $(foreach m,2P_512x32 1P_256x16 1P_256x32 1P_256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_$(m)_c2_bm_bist.v)
RANDOM    ?= 100
MODES     ?= 0 2 3

.PHONY: all sim lint synth cases clean

all: lint synth sim

cases:
	python3 labeler_model.py $(BUILD)/cases --random $(RANDOM)
	python3 labeler_model.py $(BUILD)/cases_b --random $(RANDOM) --channel-b

$(BUILD)/sim_a/Vccf_labeler_tb: ccf_labeler_tb.sv $(RTL) $(SRAM)
	verilator --binary -j 0 -Wno-fatal -DFUNCTIONAL --top-module ccf_labeler_tb \
	  -Mdir $(BUILD)/sim_a lint.vlt ccf_labeler_tb.sv $(RTL) $(SRAM) $(SRAM_LIBS) \
	  -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v >$(BUILD)/build_a.log

$(BUILD)/sim_b/Vccf_labeler_tb: ccf_labeler_tb.sv $(RTL) $(SRAM)
	verilator --binary -j 0 -Wno-fatal -DFUNCTIONAL --top-module ccf_labeler_tb -GCHANNEL_A=0 \
	  -Mdir $(BUILD)/sim_b lint.vlt ccf_labeler_tb.sv $(RTL) $(SRAM) $(SRAM_LIBS) \
	  -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v >$(BUILD)/build_b.log

# Every case runs in three arrival modes: 0 FIFO always full, 2 entries at
# random times, 3 one link word per 1.15 core cycles (100 MHz). The FIFO must
# not overflow for the stripes at one word per core cycle (mode 1) and for the
# combs at 100 MHz. A failing run fails the target.
CHECKED   := stripes:1 comb64:3 comb128:3

define run_case
$(BUILD)/sim_a/Vccf_labeler_tb +dir=$(BUILD)/cases/$(1) +mode=$(2) +seed=$(2) +fifo_check=$(3) \
  | grep -E '^(RESULT|ERROR)' >>$(BUILD)/results.txt || echo "RESULT $(1) mode $(2): crashed FAIL" >>$(BUILD)/results.txt; \
$(BUILD)/sim_b/Vccf_labeler_tb +dir=$(BUILD)/cases_b/$(1) +mode=$(2) +seed=$(2) +fifo_check=$(3) \
  | grep -E '^(RESULT|ERROR)' >>$(BUILD)/results.txt || echo "RESULT $(1) (B) mode $(2): crashed FAIL" >>$(BUILD)/results.txt;
endef

sim: cases $(BUILD)/sim_a/Vccf_labeler_tb $(BUILD)/sim_b/Vccf_labeler_tb
	@rm -f $(BUILD)/results.txt
	@for mode in $(MODES); do \
	  for c in $$(cat $(BUILD)/cases/cases.txt); do \
	    $(call run_case,$$c,$$mode,0) \
	  done; \
	done
	@for item in $(CHECKED); do \
	  c=$${item%:*}; mode=$${item#*:}; \
	  $(call run_case,$$c,$$mode,1) \
	done
	@grep -c 'PASS$$' $(BUILD)/results.txt | sed 's/^/passed: /'
	@! grep -q -E 'FAIL$$|^ERROR' $(BUILD)/results.txt || (grep -E 'FAIL$$|^ERROR' $(BUILD)/results.txt | head -20; false)

lint:
	verilator --lint-only -Wall -DFUNCTIONAL --top-module ccf_labeler lint.vlt $(RTL) $(SRAM) $(SRAM_LIBS) \
	  -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v

# Synthesis reads the kit's memories as black boxes: the port list of each
# model is cut out into the build folder.
MACROS    := 2P_512x32 1P_256x16 1P_256x32 1P_256x64

$(BUILD)/macro_stubs.v:
	mkdir -p $(BUILD)
	for m in $(MACROS); do \
	  echo '(* blackbox *)'; \
	  sed -n '/^module/,/`ifdef FUNCTIONAL/p' $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_$${m}_c2_bm_bist.v | grep -v '`ifdef'; \
	  echo endmodule; \
	done >$@

synth: $(BUILD)/macro_stubs.v
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL) $(SRAM) $(BUILD)/macro_stubs.v; \
	  synth -top ccf_labeler; stat" >/dev/null
	sed -n '/Printing statistics/,$$p' $(BUILD)/synth.log | grep -E "cells|DFF|RM_"

clean:
	rm -rf $(BUILD)/sim_a $(BUILD)/sim_b $(BUILD)/cases $(BUILD)/cases_b $(BUILD)/results.txt $(BUILD)/macro_stubs.v
