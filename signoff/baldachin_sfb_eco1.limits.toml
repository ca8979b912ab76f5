kind = "block"
kit = "ihp-sg13g2"
cells = 64000                        # twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 1.6                    # 2% per rail at 1.25 times peak power, since static drop scales with current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5                   # one core_clk period on each crossing and asynchronous input

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518                    # 133 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                     # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.225]

# PORTS
[[timing.port]]
name = "sw_*"                        # west switch link
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "fmt_*"                       # east port formatter
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "reg_*"                       # south register port on cfg_clk
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"                           # every port during scan shift
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_samples_per_cycle"   # FIGURE samples_per_cycle of the sustained workload run
min = 1.0

# OUTLINE
[[goal]]
figure = "die_area_um2"              # 3:2 outline fixed at RTL freeze for 52% utilization, 2,259.36 x 1,515.78 um
max = 3424693
