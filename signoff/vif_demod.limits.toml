kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.0

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_host"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORTS
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "agc_*"
modes = ["func"]
output_ns = [0.0, 4.6]
load_ff = 20

[[timing.port]]
name = "vid_*"
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 20

[[timing.port]]
name = "bb_*"
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 20

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_eq_cycles_per_sample"
min = 8
max = 8

# OUTLINE AT RTL FREEZE
# 1,888 x 1,452 um, from the 53% utilization target over the core less the keep-out.
[[goal]]
figure = "die_area_um2"
min = 2741376
max = 2741376
