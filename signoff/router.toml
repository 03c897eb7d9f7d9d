# Router top, with the link ports and the local port as hardened blocks
include = "signoff/router.limits.toml"
design = "designs/router.json"

[vars]
layout = "build/router/final"
link_port = "build/link_port/final"
local_port = "build/local_port/final"

[files]
synth = "build/router/synth/router.v"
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
lib = { slow = "$link_port/link_port_slow.lib", typical = "$link_port/link_port_typical.lib", fast = "$link_port/link_port_fast.lib" }

# Local port
[[macro]]
name = "local_port"
lef = "$local_port/local_port.lef"
gds = "$local_port/local_port.gds"
lib = { slow = "$local_port/local_port_slow.lib", typical = "$local_port/local_port_typical.lib", fast = "$local_port/local_port_fast.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/macro_fault_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/macro_fault_pkg.sv", "tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

# Scan is stitched in layout; the RTL declares the ports and ties the outputs low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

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
