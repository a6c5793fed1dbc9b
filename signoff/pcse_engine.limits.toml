# Pachino-CSE engine limits
kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells, since synthesis settings alone move the count by half. The full-rate block
# at 8 positions a visit synthesizes to about 34,700, which the bar still holds.
cells = 52000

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

# 3% at 1.25 times the functional peak is 2.4% at the measured peak, shared out as 0.4% here and 2.0% at the top
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"
