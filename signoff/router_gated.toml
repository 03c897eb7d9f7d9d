# Router top of the final drop with clock gating, from the patched sources in build/gated/src
include = "signoff/router_gated.limits.toml"
design = "designs/router_gated.json"

[vars]
layout = "build/router/final-gated"
src = "build/gated/src"
link_port = "build/link_port/final-gated"
local_port = "build/local_port/final-gated"

[files]
synth = "build/gated/router/synth/router.v"
def = "$layout/router.def"
gds = "$layout/router.gds"

[[mode]]
name = "func"
sdc = ["constraints/router.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/router.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/router.sdc"]

# Link port, placed four times
[[macro]]
name = "link_port"
lef = "$link_port/link_port.lef"
gds = "$link_port/link_port.gds"
report = "build/signoff/link_port_gated/report.json"
lib = { slow = "$link_port/link_port_slow.lib", typical = "$link_port/link_port_typical.lib", fast = "$link_port/link_port_fast.lib" }

# Local port
[[macro]]
name = "local_port"
lef = "$local_port/local_port.lef"
gds = "$local_port/local_port.gds"
report = "build/signoff/local_port_gated/report.json"
lib = { slow = "$local_port/local_port_slow.lib", typical = "$local_port/local_port_typical.lib", fast = "$local_port/local_port_fast.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["$src/tb/macros/macro_fault_pkg.sv", "$src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$src/tb/macros/macro_fault_pkg.sv", "$src/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["$src/tb/macros/fakeram7_256x34.sv"]

# Scan is stitched in layout; the RTL declares the ports and ties the outputs low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Hop latency at the earliest slot, link pin to link pin, of each kind of flow
[[goal]]
figure = "bench_hop_buffered_cycles"
max = 14

[[goal]]
figure = "bench_hop_bypassed_cycles"
max = 11

# Raw core reset into the core reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer"

# Raw receive resets, synchronized inside each link port
[[crossing]]
scheme = "other"
from = ["lnk*_rx_rst_n"]
modes = ["func"]
reason = "each link port synchronizes its receive reset, and its own configuration checks that crossing"

# Synchronized core reset into each link port, where it also asserts the receive reset
[[crossing]]
scheme = "other"
from = ["u_reset.stage2"]
to = ["u_link*.core_rst_n"]
modes = ["func", "capture"]
reason = "inside each link port the core reset asserts the receive reset synchronizer asynchronously and is released through it; the link port's own run checks that chain as a reset crossing"

# The supply bumps stand in a checkerboard 43.2 um apart, VDD where the
# row and column numbers add up to an even number, so that each rail has a
# bump about every 61 um. Each bump feeds the M9 straps of its net under
# its 16 um pad, at their crossings with the M8 straps of that net.
# Bump feed points (written by scripts/bump_sources.py)
[power]
sources.VDD = [
    ["M9", 16.232, 16.340], ["M9", 16.232, 22.260], ["M9", 16.232, 28.180], ["M9", 22.152, 16.340],
    ["M9", 22.152, 22.260], ["M9", 22.152, 28.180], ["M9", 28.072, 16.340], ["M9", 28.072, 22.260],
    ["M9", 28.072, 28.180], ["M9", 16.232, 105.140], ["M9", 16.232, 111.060], ["M9", 22.152, 105.140],
    ["M9", 22.152, 111.060], ["M9", 28.072, 105.140], ["M9", 28.072, 111.060], ["M9", 16.232, 188.020],
    ["M9", 16.232, 193.940], ["M9", 16.232, 199.860], ["M9", 22.152, 188.020], ["M9", 22.152, 193.940],
    ["M9", 22.152, 199.860], ["M9", 28.072, 188.020], ["M9", 28.072, 193.940], ["M9", 28.072, 199.860],
    ["M9", 63.592, 63.700], ["M9", 63.592, 69.620], ["M9", 69.512, 63.700], ["M9", 69.512, 69.620],
    ["M9", 63.592, 146.580], ["M9", 63.592, 152.500], ["M9", 69.512, 146.580], ["M9", 69.512, 152.500],
    ["M9", 105.032, 16.340], ["M9", 105.032, 22.260], ["M9", 105.032, 28.180], ["M9", 110.952, 16.340],
    ["M9", 110.952, 22.260], ["M9", 110.952, 28.180], ["M9", 105.032, 105.140], ["M9", 105.032, 111.060],
    ["M9", 110.952, 105.140], ["M9", 110.952, 111.060], ["M9", 105.032, 188.020], ["M9", 105.032, 193.940],
    ["M9", 105.032, 199.860], ["M9", 110.952, 188.020], ["M9", 110.952, 193.940], ["M9", 110.952, 199.860],
    ["M9", 146.472, 63.700], ["M9", 146.472, 69.620], ["M9", 152.392, 63.700], ["M9", 152.392, 69.620],
    ["M9", 146.472, 146.580], ["M9", 146.472, 152.500], ["M9", 152.392, 146.580], ["M9", 152.392, 152.500],
    ["M9", 187.912, 16.340], ["M9", 187.912, 22.260], ["M9", 187.912, 28.180], ["M9", 193.832, 16.340],
    ["M9", 193.832, 22.260], ["M9", 193.832, 28.180], ["M9", 199.752, 16.340], ["M9", 199.752, 22.260],
    ["M9", 199.752, 28.180], ["M9", 187.912, 105.140], ["M9", 187.912, 111.060], ["M9", 193.832, 105.140],
    ["M9", 193.832, 111.060], ["M9", 199.752, 105.140], ["M9", 199.752, 111.060], ["M9", 187.912, 188.020],
    ["M9", 187.912, 193.940], ["M9", 187.912, 199.860], ["M9", 193.832, 188.020], ["M9", 193.832, 193.940],
    ["M9", 193.832, 199.860], ["M9", 199.752, 188.020], ["M9", 199.752, 193.940], ["M9", 199.752, 199.860],
    ["M9", 235.272, 63.700], ["M9", 235.272, 69.620], ["M9", 241.192, 63.700], ["M9", 241.192, 69.620],
    ["M9", 235.272, 146.580], ["M9", 235.272, 152.500], ["M9", 241.192, 146.580], ["M9", 241.192, 152.500],
    ["M9", 276.712, 16.340], ["M9", 276.712, 22.260], ["M9", 276.712, 28.180], ["M9", 282.632, 16.340],
    ["M9", 282.632, 22.260], ["M9", 282.632, 28.180], ["M9", 276.712, 105.140], ["M9", 276.712, 111.060],
    ["M9", 282.632, 105.140], ["M9", 282.632, 111.060], ["M9", 276.712, 188.020], ["M9", 276.712, 193.940],
    ["M9", 276.712, 199.860], ["M9", 282.632, 188.020], ["M9", 282.632, 193.940], ["M9", 282.632, 199.860],
    ["M9", 318.152, 146.580], ["M9", 318.152, 152.500], ["M9", 324.072, 146.580], ["M9", 324.072, 152.500],
    ["M9", 329.992, 146.580], ["M9", 329.992, 152.500], ["M9", 365.512, 188.020], ["M9", 365.512, 193.940],
    ["M9", 365.512, 199.860], ["M9", 371.432, 188.020], ["M9", 371.432, 193.940], ["M9", 371.432, 199.860],
    ["M9", 406.952, 146.580], ["M9", 406.952, 152.500], ["M9", 412.872, 146.580], ["M9", 412.872, 152.500],
]
sources.VSS = [
    ["M9", 19.192, 60.740], ["M9", 19.192, 66.660], ["M9", 25.112, 60.740], ["M9", 25.112, 66.660],
    ["M9", 19.192, 149.540], ["M9", 19.192, 155.460], ["M9", 25.112, 149.540], ["M9", 25.112, 155.460],
    ["M9", 60.632, 19.300], ["M9", 60.632, 25.220], ["M9", 66.552, 19.300], ["M9", 66.552, 25.220],
    ["M9", 60.632, 102.180], ["M9", 60.632, 108.100], ["M9", 60.632, 114.020], ["M9", 66.552, 102.180],
    ["M9", 66.552, 108.100], ["M9", 66.552, 114.020], ["M9", 60.632, 190.980], ["M9", 60.632, 196.900],
    ["M9", 66.552, 190.980], ["M9", 66.552, 196.900], ["M9", 102.072, 60.740], ["M9", 102.072, 66.660],
    ["M9", 107.992, 60.740], ["M9", 107.992, 66.660], ["M9", 113.912, 60.740], ["M9", 113.912, 66.660],
    ["M9", 102.072, 149.540], ["M9", 102.072, 155.460], ["M9", 107.992, 149.540], ["M9", 107.992, 155.460],
    ["M9", 113.912, 149.540], ["M9", 113.912, 155.460], ["M9", 149.432, 19.300], ["M9", 149.432, 25.220],
    ["M9", 155.352, 19.300], ["M9", 155.352, 25.220], ["M9", 149.432, 102.180], ["M9", 149.432, 108.100],
    ["M9", 149.432, 114.020], ["M9", 155.352, 102.180], ["M9", 155.352, 108.100], ["M9", 155.352, 114.020],
    ["M9", 149.432, 190.980], ["M9", 149.432, 196.900], ["M9", 155.352, 190.980], ["M9", 155.352, 196.900],
    ["M9", 190.872, 60.740], ["M9", 190.872, 66.660], ["M9", 196.792, 60.740], ["M9", 196.792, 66.660],
    ["M9", 190.872, 149.540], ["M9", 190.872, 155.460], ["M9", 196.792, 149.540], ["M9", 196.792, 155.460],
    ["M9", 232.312, 19.300], ["M9", 232.312, 25.220], ["M9", 238.232, 19.300], ["M9", 238.232, 25.220],
    ["M9", 244.152, 19.300], ["M9", 244.152, 25.220], ["M9", 232.312, 102.180], ["M9", 232.312, 108.100],
    ["M9", 232.312, 114.020], ["M9", 238.232, 102.180], ["M9", 238.232, 108.100], ["M9", 238.232, 114.020],
    ["M9", 244.152, 102.180], ["M9", 244.152, 108.100], ["M9", 244.152, 114.020], ["M9", 232.312, 190.980],
    ["M9", 232.312, 196.900], ["M9", 238.232, 190.980], ["M9", 238.232, 196.900], ["M9", 244.152, 190.980],
    ["M9", 244.152, 196.900], ["M9", 279.672, 60.740], ["M9", 279.672, 66.660], ["M9", 285.592, 60.740],
    ["M9", 285.592, 66.660], ["M9", 279.672, 149.540], ["M9", 279.672, 155.460], ["M9", 285.592, 149.540],
    ["M9", 285.592, 155.460], ["M9", 321.112, 190.980], ["M9", 321.112, 196.900], ["M9", 327.032, 190.980],
    ["M9", 327.032, 196.900], ["M9", 362.552, 149.540], ["M9", 362.552, 155.460], ["M9", 368.472, 149.540],
    ["M9", 368.472, 155.460], ["M9", 403.992, 190.980], ["M9", 403.992, 196.900], ["M9", 409.912, 190.980],
    ["M9", 409.912, 196.900], ["M9", 415.832, 190.980], ["M9", 415.832, 196.900],
]
# End of bump feed points

# The gated revision keeps the base's outline, pins and floorplan: its layout
# starts from the base's floorplan database, whose placed cells (partitions
# and taps) the start file holds
[frozen]
start = "build/router/layout/results/asap7/router/base/2_floorplan_start.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the gated revision is laid out again in the base's outline, pin map and partition places"

