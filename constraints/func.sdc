# CLOCK
create_clock -name clk -period 7.14 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Functional mode holds test_mode low, so the reset comes from the synchronizer.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan test, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# processor bridge, west
set bridge_inputs [get_ports {pb_req_valid pb_req_op[*] pb_req_addr[*] pb_req_data[*] pb_rsp_ready}]
set bridge_outputs [get_ports {pb_req_ready pb_rsp_valid pb_rsp_data[*] pb_rsp_error}]
set_input_delay {*}$outside -max 3.9 $bridge_inputs
set_input_delay {*}$outside -min 0.0 $bridge_inputs
set_output_delay {*}$outside -max 3.9 $bridge_outputs
set_output_delay {*}$outside -min 0.0 $bridge_outputs

# memory controller, south
set memory_inputs [get_ports {mc_req_ready mc_rd_valid mc_rd_data[*]}]
set memory_outputs [get_ports {mc_req_valid mc_req_write mc_req_addr[*] mc_req_wdata[*] mc_rd_ready}]
set_input_delay {*}$outside -max 3.2 $memory_inputs
set_input_delay {*}$outside -min 0.0 $memory_inputs
set_output_delay {*}$outside -max 3.2 $memory_outputs
set_output_delay {*}$outside -min 0.0 $memory_outputs

# router crossbar, east
set router_inputs [get_ports {rt_inj_credit[*] rt_ej_valid rt_ej_flit[*] rt_ej_vc rt_ej_tail}]
set router_outputs [get_ports {rt_inj_valid rt_inj_flit[*] rt_inj_vc rt_inj_tail rt_ej_credit[*]}]
set_input_delay {*}$outside -max 2.9 $router_inputs
set_input_delay {*}$outside -min 0.0 $router_inputs
set_output_delay {*}$outside -max 2.9 $router_outputs
set_output_delay {*}$outside -min 0.0 $router_outputs

# AHB-Lite and interrupts, north
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq_done irq_error}]
set_input_delay {*}$outside -max 3.6 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 3.6 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# reset and test, north
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.9 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.9 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESET
# rst_n asserts asynchronously and its release is retimed by the two-stage
# reset synchronizer, so its path to the synchronizer is bounded to one period
# whatever the clock latency.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer retimes the release, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
