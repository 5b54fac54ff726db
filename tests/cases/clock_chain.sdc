# ==============================================================================
# clock_chain.sdc: clocks of the delayed clock test layout
# ==============================================================================

create_clock -name clk  -period 1250  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05
set_input_delay  500  -clock clk  [get_ports line_valid]
set_output_delay 500  -clock clk  [get_ports line_ready]
set_input_delay  4000 -clock pclk [get_ports psel]
set_output_delay 4000 -clock pclk [get_ports pready]
