# Memory BIST and SRAM wrapper unit benches on Verilator with the kit's functional models.
# The fault runs use copies of the kit's behavioral models, made in the build folder,
# with one stuck read bit each; the BIST must report fail on them.

REPO    := $(abspath ../../..)
BUILD   ?= $(REPO)/build/link/mbist
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL     := $(REPO)/rtl

WRAPPERS := $(SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
            $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
            $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
            $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
SINGLE   := $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TWO_PORT := $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
DESIGN   := $(wildcard $(RTL)/ccf_sram_*.sv) $(RTL)/ccf_mbist.sv

VERILATOR_FLAGS := --binary --timing -DFUNCTIONAL --timescale 1ns/1ps \
                   -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-lint -Wno-style

.PHONY: all wrappers good fault_single fault_port_b
all: wrappers good fault_single fault_port_b

wrappers:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_sram_wrappers -Mdir $(BUILD)/wrappers -o tb \
	  $(WRAPPERS) $(SINGLE) $(TWO_PORT) $(DESIGN) tb_sram_wrappers.sv
	$(BUILD)/wrappers/tb | tee $(BUILD)/wrappers.log
	grep -q '^PASS' $(BUILD)/wrappers.log

good:
	verilator $(VERILATOR_FLAGS) --top-module tb_mbist -Mdir $(BUILD)/good -o tb \
	  $(WRAPPERS) $(SINGLE) $(TWO_PORT) $(DESIGN) tb_mbist.sv
	$(BUILD)/good/tb | tee $(BUILD)/good.log
	grep -q '^PASS' $(BUILD)/good.log

# Single-port models: bit 3 of word 37 reads as 0
$(BUILD)/faulty/single.v: $(SINGLE)
	mkdir -p $(@D)
	sed 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=memory[ADDR_MUX] \& ~((ADDR_MUX == 37) << 3);/' $< > $@
	! cmp -s $< $@

# Two-port model: port B reads bit 17 of word 300 as 1
$(BUILD)/faulty/two_port.v: $(TWO_PORT)
	mkdir -p $(@D)
	sed 's/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=mem_arr[B_ADDR_MUX] | ((B_ADDR_MUX == 300) << 17);/' $< > $@
	! cmp -s $< $@

fault_single: $(BUILD)/faulty/single.v
	verilator $(VERILATOR_FLAGS) --top-module tb_mbist -Mdir $(BUILD)/fault_single -o tb \
	  $(WRAPPERS) $(BUILD)/faulty/single.v $(TWO_PORT) $(DESIGN) tb_mbist.sv
	$(BUILD)/fault_single/tb +expect_fail | tee $(BUILD)/fault_single.log
	grep -q '^PASS' $(BUILD)/fault_single.log

fault_port_b: $(BUILD)/faulty/two_port.v
	verilator $(VERILATOR_FLAGS) --top-module tb_mbist -Mdir $(BUILD)/fault_port_b -o tb \
	  $(WRAPPERS) $(SINGLE) $(BUILD)/faulty/two_port.v $(DESIGN) tb_mbist.sv
	$(BUILD)/fault_port_b/tb +expect_fail | tee $(BUILD)/fault_port_b.log
	grep -q '^PASS' $(BUILD)/fault_port_b.log
