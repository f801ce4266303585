# ==============================================================================
#  bru_shift.sdc           scan shift mode constraints at 25 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk_i]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# The clock is ideal until the flow has built the tree and set clock_tree_built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

# Scan shift through every chain
set_case_analysis 1 [get_ports scan_en_i]
# Test mode bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode_i]

# ------------------------------------------------------------------------------
#  Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
#  Input stream and test inputs
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set clocked_inputs [get_ports {s_axis_t*_i scan_en_i test_mode_i scan_in_i*}]
set_input_delay {*}$outside -max 2.9 $clocked_inputs
set_input_delay {*}$outside -min 0.0 $clocked_inputs

# ------------------------------------------------------------------------------
#  Output stream ready
# ------------------------------------------------------------------------------

# m_axis_tready_i comes from the detector, which sits across the die, so its
# chip path is as long as the output stream's
set_input_delay {*}$outside -max 3.6 [get_ports m_axis_tready_i]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready_i]

# ------------------------------------------------------------------------------
#  Output stream and scan outputs
# ------------------------------------------------------------------------------

set clocked_outputs [get_ports {s_axis_tready_o m_axis_t*_o scan_out_o*}]
set_output_delay {*}$outside -max 3.6 $clocked_outputs
set_output_delay {*}$outside -min 0.0 $clocked_outputs

# ------------------------------------------------------------------------------
#  Reset
# ------------------------------------------------------------------------------

# rst_ni is asynchronous to clk and is applied by the tester with the clock
# stopped, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_ni]

# With the synchronizer bypassed, rst_ni reaches every register through the
# reset tree. Bound its assertion to one shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_ni]
