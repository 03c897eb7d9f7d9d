# Local port partition
include = "signoff/local_port.limits.toml"
design = "designs/local_port.json"

[vars]
layout = "build/local_port/final"

[files]
synth = "build/local_port/synth/local_port.v"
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

# Port budgets, from the top's one-cycle paths. The top keeps 35% of the
# period outside the partition at the crossbar, schedule, configuration and
# status ports, and 20% on the core reset and the schedule state, which gate
# the ready and valid outputs. The fabric ports keep the top's own budgets.
[[timing.port]]
name = ["inj_*", "ej_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
load_ff = 10

[[timing.port]]
name = ["core_rst_n", "sched_running", "sched_draining"]
modes = ["func"]
input_pct = [0, 20]

[[timing.port]]
name = ["sched_*", "xb_*", "cfg_*", "stat_*"]
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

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
