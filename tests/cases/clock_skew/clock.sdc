# ==============================================================================
#  clock.sdc               clock of the small test netlists
# ==============================================================================

create_clock -name clk -period 7.142 [get_ports clk_i]
set_propagated_clock [get_clocks clk]
set_input_delay 2.9 -clock clk [get_ports {enable_i data_i}]
set_output_delay 3.6 -clock clk [get_ports data_o]
