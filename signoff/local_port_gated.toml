# Local port partition, final drop with clock gating
include = "signoff/local_port_gated.limits.toml"
design = "designs/local_port_gated.json"

[vars]
layout = "build/local_port/final-gated"

[files]
synth = "build/gated/local_port/synth/local_port.v"
def = "$layout/local_port.def"
gds = "$layout/local_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/local_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/local_port.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/local_port.sdc"]

# Flit buffer, five words of each entry
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/macro_fault_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

# Ejection buffer, five words of each entry
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/macro_fault_pkg.sv", "tb/macros/fakeregfile_64x64.sv"]

# Slot table
[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

# Port budgets. Paths to and from the top run register to register in one
# cycle, and the fabric ports keep the top's budgets plus 20 ps of the top's
# wire. stat_run comes straight from the top's pin, with the top's 320 ps and
# its wire to the port.
[[timing.port]]
name = ["inj_*", "ej_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
load_ff = 10

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["stat_run"]
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["sched_*", "xb_in_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["xb_out_*", "cfg_out_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.630]

# Scan and test ports, in every mode
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan is stitched in layout; the RTL declares the ports and ties the outputs low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Test mode reaches every partition, but the local port has no reset synchronizer to bypass
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode only selects the raw reset at a reset synchronizer, and the local port has none"

# The gated revision keeps the base's outline, pins and floorplan: its layout
# starts from the base's floorplan database, whose placed cells (memories
# and taps) the start file holds
[frozen]
start = "build/local_port/layout/results/asap7/local_port/base/2_floorplan_start.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the gated revision is laid out again in the base's outline, pin map and macro places"

# Hop latency, link pin to link pin at the earliest slot, from the bench
[[goal]]
figure = "bench_hop_bypassed_cycles"
max = 11

[[goal]]
figure = "bench_hop_buffered_cycles"
max = 14
