# rmsc stepping B: the specification's limits for the hold and transition ECO, for sign-off.
# Stepping A's limits with stepping B's hold uncertainty (60 ps) and transition limit (0.8 ns).

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # ceiling: twice the planned 31,000 standard cells

[limits]
ir_drop_pct = 2                  # static IR drop per rail: 2% of the 3% for this block, 1% for the chip's TopMetal2 grid

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_slew_ns = 0.8                # maximum transition on core nets, stepping B's figure

# Clocks. The first entry that matches a clock binds each key.
[[timing.clock]]                 # core clock, 103 MHz
name = "clk"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.06, 0.3]

[[timing.clock]]                 # register clock, clk divided by two (aclk), and its copy forwarded at port axil_clk (aclk_fwd)
name = "aclk*"
modes = ["func"]
period_ns = 19.417
uncertainty_ns = [0.06, 0.3]

[[timing.clock]]                 # scan shift, 25 MHz
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.3]

[[timing.clock]]                 # every other clock: uncertainty as the core clock's
name = "*"
uncertainty_ns = [0.06, 0.3]

# Port budgets. Named entries come before the catch-all.
[[timing.port]]                  # pixel input from the column readout, which abuts the block
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]                  # Bayer and white output to the formatter, across a channel
name = "out_*"
modes = ["func"]
output_ns = [0.0, 4.4]
load_ff = 50

[[timing.port]]                  # AXI4-Lite, 9.7 ns each way on the divided clock
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 9.7]
output_ns = [0.0, 9.7]

[[timing.port]]                  # scan shift, 25 MHz: every timed port against the tester, 20% of the period each way
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]                  # core clock from the chip's clock tree
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]                  # every port: the driver of an input and the load on an output
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput and latency, from the bench's workload run.
[[goal]]                         # two pixels per clock at 103 MHz
figure = "bench_mpixel_per_s"
min = 206

[[goal]]                         # an output pair at most 30 clocks after its columns' input pair
figure = "bench_latency_cycles"
max = 30

# Outline of stepping A, frozen for the ECO: 3:2, long side south (2,596.80 x 1,731.24 um).
[[goal]]
figure = "die_area_um2"
min = 4450000
max = 4500000
