# Link receiver and test control unit benches on Verilator with the kit's cell models

REPO    := $(abspath ../../..)
BUILD   ?= $(REPO)/build/link/units
CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL     := $(REPO)/rtl
SEEDS   ?= 1 2 3 4

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps \
                   -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-lint -Wno-style

LINK_RTL := $(RTL)/ccf_sync.sv $(RTL)/ccf_clock_gate.sv $(RTL)/ccf_async_fifo.sv $(RTL)/ccf_link_rx.sv
TEST_RTL := $(RTL)/ccf_sync.sv $(RTL)/ccf_clock_mux.sv $(RTL)/ccf_clock_gate.sv \
            $(RTL)/ccf_reset_sync.sv $(RTL)/ccf_test_mux.sv $(RTL)/ccf_test_ctrl.sv

.PHONY: all link_rx test_ctrl
all: test_ctrl link_rx

link_rx:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_link_rx -Mdir $(BUILD)/link_rx -o tb \
	  -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v $(LINK_RTL) tb_link_rx.sv
	for seed in $(SEEDS); do \
	  $(BUILD)/link_rx/tb +verilator+seed+$$seed > $(BUILD)/link_rx_$$seed.log || exit 1; \
	  grep -q '^PASS' $(BUILD)/link_rx_$$seed.log || exit 1; \
	  echo "tb_link_rx seed $$seed passed"; \
	done
	# Listed miss: the FIFO entries have no data enable below their gates,
	# so with the test enable held high in traffic every entry takes each
	# link word, and this run fails its entry compare (design review,
	# finding 20). The chip raises the test enable only in shift.
	$(BUILD)/link_rx/tb +verilator+seed+1 +test_enable > $(BUILD)/link_rx_test_enable.log || exit 1
	grep -q '^PASS' $(BUILD)/link_rx_test_enable.log
	echo "tb_link_rx with test enable passed"

test_ctrl:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_test_ctrl -Mdir $(BUILD)/test_ctrl -o tb \
	  -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v $(TEST_RTL) tb_test_ctrl.sv
	$(BUILD)/test_ctrl/tb | tee $(BUILD)/test_ctrl.log
	grep -q '^PASS' $(BUILD)/test_ctrl.log
