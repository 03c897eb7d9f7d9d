# Link port partition, placed four times (u_link0 to u_link3)
kind = "block"
kit = "asap7"
# Ceiling on the synthesized size: twice the planned 15,000 cells
cells = 30000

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

# Base outline: the synthesized cells with scan flops and the six memories fill 51% of the core
[[goal]]
figure = "die_area_um2"
min = 8690
max = 8870
