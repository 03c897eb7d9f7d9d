# Local port partition (u_local)
kind = "block"
kit = "asap7"
# Ceiling on the synthesized size: twice the planned 10,000 cells
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# Core clock and receive clocks at 1.1 GHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# Scan shift and capture at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Base outline: the synthesized cells with scan flops and the eleven memories fill 50% of the core
[[goal]]
figure = "die_area_um2"
min = 9300
max = 9490
