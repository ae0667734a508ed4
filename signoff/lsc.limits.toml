kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2
max_delay_ns = 7.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.04, 0.225]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.04, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.225]

# SAFETY MANAGER ACROSS THE DIE
[[timing.port]]
name = ["a_rollback", "b_rollback", "sm_*"]
modes = ["func"]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 20

# CORES
[[timing.port]]
name = ["a_*", "b_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# REGISTER PORT
[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_record_rate_pct"
min = 100

[[goal]]
figure = "bench_load_latency_cycles"
max = 5

[[goal]]
figure = "bench_decide_latency_cycles"
max = 6

[[goal]]
figure = "bench_commit_overhead_cycles"
max = 6

# OUTLINE
# Die of a 1.6:1 core at 56% utilization of 2,533,037 um2 of cells and macros
# (final layout of run r17), with the core margin of about 10 um on each side.
[[goal]]
figure = "die_area_um2"
max = 4618000
