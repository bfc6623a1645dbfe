# Heze-CFU dual-engine derivative: targets of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 108000                 # ceiling: twice the 54,000 planned for two fit engines (synthesis gave 49,536)

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 is left to the chip's power

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142              # 140 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0               # scan shift at 20 MHz on the core clock pin
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0               # APB clock, 40 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 50.0               # the APB domain's chain shifts at 20 MHz too
uncertainty_ns = [0.05, 0.8]
optional = true

# PORTS
[[timing.port]]
name = ["hit*"]
modes = ["func"]
input_ns = [0.0, 2.9]          # digitizers adjacent
output_ns = [0.0, 2.9]         # each stream's ready returns within the stream's own budget

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
input_ns = [0.0, 3.6]          # trigger logic across the die
output_ns = [0.0, 3.6]         # slot busy flags back to the trigger logic, within the interface's own budget

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 3.2]          # the serializer's ready, within the stream's own budget
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
# One eight-strip cluster with two refits every 40 cycles, from two fit engines.
# The workload run prints FIGURE cluster_interval (sustained cycles per cluster) and FIGURE fit_engines.
[[goal]]
figure = "bench_cluster_interval"
max = 40.0

[[goal]]
figure = "bench_fit_engines"
min = 2.0
max = 2.0

# OUTLINE
# The frozen floorplan: a 1.6:1 rectangle at 52% starting utilization, 2256.00 x 1409.94 um.
[[goal]]
figure = "die_area_um2"
min = 3180000.0
max = 3182000.0
