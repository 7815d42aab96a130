source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 7.35 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# The flow reads this file with ::beq_test_free set and leaves both test inputs free, so
# that it also repairs hold on the shift paths.
if {![info exists ::beq_test_free]} {
  # test_mode low keeps the reset synchronizers in the path
  set_case_analysis 0 [get_ports test_mode]
  # scan_en low selects functional data at every scan flop
  set_case_analysis 0 [get_ports scan_en]
}

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set clk_side [at_mean_arrival clk]
set reg_side [at_mean_arrival reg_clk]

# burst input
set burst_in [get_ports {burst_valid burst_i[*] burst_q[*] burst_sob burst_carrier[*] burst_length[*] burst_mod}]
set_input_delay {*}$clk_side -max 3.3 $burst_in
set_input_delay {*}$clk_side -min 0.0 $burst_in
set_output_delay {*}$clk_side -max 3.3 [get_ports burst_ready]
set_output_delay {*}$clk_side -min 0.0 [get_ports burst_ready]

# symbol output
set sym_out [get_ports {sym_valid sym_i[*] sym_q[*] sym_carrier[*] sym_mod sym_last}]
set_output_delay {*}$clk_side -max 2.9 $sym_out
set_output_delay {*}$clk_side -min 0.0 $sym_out
set_input_delay {*}$clk_side -max 2.9 [get_ports sym_ready]
set_input_delay {*}$clk_side -min 0.0 [get_ports sym_ready]

# through-bus
set_input_delay {*}$clk_side -max 4.0 [get_ports {cc_in_data[*] cc_in_valid}]
set_input_delay {*}$clk_side -min 0.0 [get_ports {cc_in_data[*] cc_in_valid}]
set_output_delay {*}$clk_side -max 3.7 [get_ports {cc_out_data[*] cc_out_valid}]
set_output_delay {*}$clk_side -min 0.0 [get_ports {cc_out_data[*] cc_out_valid}]

# scan ports, idle in this mode
# chain 7 runs on reg_clk
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_side -max 4.0 $scan_clk_in
set_input_delay {*}$clk_side -min 0.0 $scan_clk_in
set_output_delay {*}$clk_side -max 3.7 $scan_clk_out
set_output_delay {*}$clk_side -min 0.0 $scan_clk_out
set_input_delay {*}$reg_side -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_side -max 3.7 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_side -min 0.0 [get_ports {scan_out[7]}]

# register port
set csr_in [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_side -max 10.0 $csr_in
set_input_delay {*}$reg_side -min 0.0 $csr_in
set_output_delay {*}$reg_side -max 10.0 $csr_out
set_output_delay {*}$reg_side -min 0.0 $csr_out

# resets
# both resets assert asynchronously and are released through two-stage synchronizers,
# so they get a bound on the path to the first stage instead of a clocked budget
set_max_delay 7.35 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk crossings
# the register-port handshake crosses by two-stage synchronizers and held data, so each
# direction is bounded to one clk period and has no hold check
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
