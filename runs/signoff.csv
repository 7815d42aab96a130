name,figure,value
beq,bench_read_latency_cycles,5
beq,bench_ready_low_cycles,0
beq,bench_sample_rate_msps,34.014
beq,bench_solve_cycles,2342
beq,cell_area_um2,2.04258e+06
beq,core_area_um2,4.79955e+06
beq,die_area_um2,4.993e+06
beq,excepted_endpoints,2338
beq,exceptions,16
beq,hold_slack_ns,0.000865
beq,max_delays_ns,7.35
beq,period_ns,7.35
beq,power_mw,92.1226
beq,setup_slack_ns,0.083421
beq,synth_cells,114548
beq,timed_endpoints,59042
beq,wire_length_um,7.05052e+06
