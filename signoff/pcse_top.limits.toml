# Pachino-CSE top limits
kind = "block"
kit = "asap7"

# Twice the planned 12,000 cells of the top's own logic, since synthesis settings alone move the count by half
cells = 24000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "loc_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "din_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "dout_*"
modes = ["func"]
output_ns = [0.0, 0.360]

# 3% at 1.25 times the functional peak is 2.4% at the measured peak, shared out as 2.0% from the bumps to the engine pins and 0.4% inside an engine
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Positions tested per visit, within the accepted range
[[goal]]
figure = "bench_positions"
min = 6
max = 10

# Sustained throughput scales with the positions, and 4.1 GB/s at 8 is 512.5 MB/s a position
[[goal]]
figure = "throughput_per_position_mbps"
value = "bench_throughput_mbps / bench_positions"
min = 512.5

# The full-rate block: four engines at one 1 KB sector per 1,100 cycles at 1.1 GHz, in the workload run
[[goal]]
figure = "bench_throughput_mbps"
min = 4096
