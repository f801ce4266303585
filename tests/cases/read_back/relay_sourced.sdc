source relay_budgets.tcl
create_clock -name clk -period 7.142 [get_ports clk_i]
