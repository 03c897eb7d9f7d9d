# Router top: crossbar, slot counter, table-write distribution and status
kind = "block"
kit = "asap7"
# Ceiling on the synthesized size: twice the planned 7,500 cells
cells = 15000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Core clock and link receive clocks at 1.1 GHz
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

# Link receive, PCS adjacent, timed from the receive clock at its pin
[[timing.port]]
name = ["lnk*_rx_valid", "lnk*_rx_frame", "lnk*_rx_flit*"]
modes = ["func"]
input_ns = [0.0, 0.410]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"

# Link transmit, PCS adjacent
[[timing.port]]
name = ["lnk*_tx_valid", "lnk*_tx_frame", "lnk*_tx_flit*"]
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 4

# Local injection and ejection, fabric farther off
[[timing.port]]
name = ["inj_*", "ej_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Status
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Scan and test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# Every port in the test modes
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 20]
output_pct = [0, 20]

# Drivers and loads of the other ports and clocks
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Sustained payload per link and direction: 256 bits at 1.1 GHz
[[goal]]
figure = "bench_payload_gbps"
min = 281.6

# Hop latency, link pin to link pin at the earliest slot, buffered
[[goal]]
figure = "bench_hop_latency_cycles"
max = 14
