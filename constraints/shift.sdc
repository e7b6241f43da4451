# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Scan test bypasses the reset synchronizer. scan_en toggles between shift and
# capture, so it is left free.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port a quarter of the shift period
# from the clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# ASYNCHRONOUS RESET
# With test_mode set, rst_n drives the reset pin of every register directly.
# The tester changes it only between shift sequences, so its path is bounded to
# one shift period whatever the clock latency.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# The tester holds rst_n steady across the shift edges, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
