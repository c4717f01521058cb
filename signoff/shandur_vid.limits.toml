kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 2.0                   # static drop on each rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.620                   # 116 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                    # 50 MHz, asynchronous to clk
uncertainty_ns = [0.5, 0.5]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.5, 0.5]

# PORTS
[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 3.9]               # offset and gain correction block, west

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.4]              # slice packer, east

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_samples_per_cycle"  # FIGURE samples_per_cycle of the sustained workload
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles" # FIGURE latency_cycles, worst over all runs
max = 14

# OUTLINE
# Starting utilization 52%: about 0.50 mm2 of standard cells after scan insertion in
# 0.96 mm2 of core less macros and keep-outs, beside 2.08 mm2 of macros, their keep-outs
# and the core margins. The bound is the area at 51%, one point of margin.
[[goal]]
figure = "die_area_um2"
max = 3340000
