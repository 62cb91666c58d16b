# Simulation runs of the project's own checks: Poppy, four-state

# Kit cells run from their Verilog models without timing; the models'
# primitives must be read before the cells that use them.
SIM_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

# $(call simulate,FILE_LIST,TOPS,ARGUMENT_FILE,LOG,SECONDS)
# The argument file holds plusargs; a run past SECONDS is stopped and fails.
simulate = timeout $(5) $(SIM_EXE) sim -f $(1) -f $(3) -nospecify $(addprefix --top ,$(2)) > $(4) 2>&1
