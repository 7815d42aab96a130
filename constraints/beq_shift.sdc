source /opt/signoff/sdc.tcl

# clocks
# the tester runs both clocks at 25 MHz in shift
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
# test_mode high bypasses the reset synchronizers so shift never resets flops
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects scan data at every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set clk_side [at_mean_arrival clk]
set reg_side [at_mean_arrival reg_clk]

# clk-side ports
set clk_in [get_ports {burst_valid burst_i[*] burst_q[*] burst_sob burst_carrier[*] burst_length[*] burst_mod sym_ready cc_in_data[*] cc_in_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_out [get_ports {burst_ready sym_valid sym_i[*] sym_q[*] sym_carrier[*] sym_mod sym_last cc_out_data[*] cc_out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_side -max 10.0 $clk_in
set_input_delay {*}$clk_side -min 0.0 $clk_in
set_output_delay {*}$clk_side -max 10.0 $clk_out
set_output_delay {*}$clk_side -min 0.0 $clk_out

# reg_clk-side ports
set reg_in [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*] scan_in[7]}]
set reg_out [get_ports {csr_ack csr_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_side -max 10.0 $reg_in
set_input_delay {*}$reg_side -min 0.0 $reg_in
set_output_delay {*}$reg_side -max 10.0 $reg_out
set_output_delay {*}$reg_side -min 0.0 $reg_out

# resets
# under test_mode the reset pins drive the flops directly, held inactive by the tester
# during shift, so they keep a bound but no hold check
set_max_delay 7.35 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk crossings
# no chain crosses domains; functional crossing paths keep the same bound as in func
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
