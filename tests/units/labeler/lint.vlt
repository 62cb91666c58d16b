`verilator_config
// The kit's memory models are outside our lint rules
lint_off -file "*/sg13g2_sram/verilog/*"
