create_clock -name clk -period 7.142 [get_ports clk_i]
set_input_delay 2.9 -clock clk [get_ports data_i]
set_output_delay 3.6 -clock clk [get_ports data_o]
set_load 0.020 [get_ports data_o]
