# A core clock unit synthesized alone, for its equivalence proof

create_clock -name clk -period 8.6955 [get_ports clk]
