# ==============================================================================
#  clock.sdc               clock of the small test netlists
# ==============================================================================

create_clock -name clk -period 7.142 [get_ports clk_i]
set_propagated_clock [get_clocks clk]
