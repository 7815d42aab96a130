kind = "block"
kit = "ihp-sg13g2"
# planned size: the frozen RTL synthesizes to about 96,000 cells at the size check with
# NUM_ROT at its lowest, three times the first estimate of about 32,000; the ceiling is
# set at twice the corrected size, as it was for the first estimate
cells = 192000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.35

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.35
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["burst_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["cc_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["cc_out_*"]
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_ready_low_cycles"
max = 0

[[goal]]
figure = "bench_read_latency_cycles"
max = 5

[[goal]]
figure = "bench_solve_cycles"
max = 4288

[[goal]]
figure = "bench_sample_rate_msps"
min = 34.0

# outline fixed at RTL freeze: 2,824.96 x 1,767.46 um, 1.6:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4990000
max = 4996000
