# Constraints of the adder paths, as the block's at SS

create_clock -name core_clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay 0 -clock core_clk [get_ports {d1 d2 d3 d4 d5 d6 d7 e}]
set_output_delay 0 -clock core_clk [all_outputs]
set_load 5 [all_outputs]
