# Synthesis of the chip with gatesyn, driven by tools.mk

set top $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Pads would be taken as buffers and scan flops as muxed flops, and the
# scan swap after the floorplan expects neither.
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage -flat
report_checks -path_count 5
write_netlist -flat $::env(SYNTH_NETLIST)
