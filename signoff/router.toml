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

# Synchronized core reset into each link port, where it also asserts the receive reset
[[crossing]]
scheme = "other"
from = ["u_reset.stage2"]
to = ["u_link*.core_rst_n"]
modes = ["func", "capture"]
reason = "inside each link port the core reset asserts the receive reset synchronizer asynchronously and is released through it; the link port's own run checks that chain as a reset crossing"

# Bump feed points. The supply bumps stand in a checkerboard over the
# crossings of the M8 and M9 straps, 43.2 um apart, so that each rail has a
# bump about every 61 um. Each bump feeds its M9 strap at three points under
# its 16 um pad.
[power]
sources.VDD = [
    ["M9", 11.67, 11.48], ["M9", 11.67, 11.78], ["M9", 11.67, 17.78], ["M9", 11.67, 92.18],
    ["M9", 11.67, 98.18], ["M9", 11.67, 104.18], ["M9", 11.67, 178.58], ["M9", 11.67, 184.58],
    ["M9", 11.67, 190.58], ["M9", 54.87, 48.98], ["M9", 54.87, 54.98], ["M9", 54.87, 60.98],
    ["M9", 54.87, 135.38], ["M9", 54.87, 141.38], ["M9", 54.87, 147.38], ["M9", 54.87, 221.78],
    ["M9", 54.87, 227.78], ["M9", 54.87, 228.08], ["M9", 98.07, 11.48], ["M9", 98.07, 11.78],
    ["M9", 98.07, 17.78], ["M9", 98.07, 92.18], ["M9", 98.07, 98.18], ["M9", 98.07, 104.18],
    ["M9", 98.07, 178.58], ["M9", 98.07, 184.58], ["M9", 98.07, 190.58], ["M9", 141.27, 48.98],
    ["M9", 141.27, 54.98], ["M9", 141.27, 60.98], ["M9", 141.27, 135.38], ["M9", 141.27, 141.38],
    ["M9", 141.27, 147.38], ["M9", 141.27, 221.78], ["M9", 141.27, 227.78], ["M9", 141.27, 228.08],
    ["M9", 184.47, 11.48], ["M9", 184.47, 11.78], ["M9", 184.47, 17.78], ["M9", 184.47, 92.18],
    ["M9", 184.47, 98.18], ["M9", 184.47, 104.18], ["M9", 184.47, 178.58], ["M9", 184.47, 184.58],
    ["M9", 184.47, 190.58], ["M9", 227.67, 48.98], ["M9", 227.67, 54.98], ["M9", 227.67, 60.98],
    ["M9", 227.67, 135.38], ["M9", 227.67, 141.38], ["M9", 227.67, 147.38], ["M9", 227.67, 221.78],
    ["M9", 227.67, 227.78], ["M9", 227.67, 228.08], ["M9", 270.87, 11.48], ["M9", 270.87, 11.78],
    ["M9", 270.87, 17.78], ["M9", 270.87, 92.18], ["M9", 270.87, 98.18], ["M9", 270.87, 104.18],
    ["M9", 270.87, 178.58], ["M9", 270.87, 184.58], ["M9", 270.87, 190.58], ["M9", 314.07, 48.98],
    ["M9", 314.07, 54.98], ["M9", 314.07, 60.98], ["M9", 314.07, 135.38], ["M9", 314.07, 141.38],
    ["M9", 314.07, 147.38], ["M9", 314.07, 221.78], ["M9", 314.07, 227.78], ["M9", 314.07, 228.08],
    ["M9", 357.27, 178.58], ["M9", 357.27, 184.58], ["M9", 357.27, 190.58], ["M9", 400.47, 141.08],
    ["M9", 400.47, 141.38], ["M9", 400.47, 147.38], ["M9", 400.47, 221.78], ["M9", 400.47, 227.78],
    ["M9", 400.47, 228.08],
]
sources.VSS = [
    ["M9", 9.07, 46.38], ["M9", 9.07, 52.38], ["M9", 9.07, 58.38], ["M9", 9.07, 132.78],
    ["M9", 9.07, 138.78], ["M9", 9.07, 144.78], ["M9", 9.07, 219.18], ["M9", 9.07, 225.18],
    ["M9", 9.07, 225.48], ["M9", 52.27, 8.88], ["M9", 52.27, 9.18], ["M9", 52.27, 15.18],
    ["M9", 52.27, 89.58], ["M9", 52.27, 95.58], ["M9", 52.27, 101.58], ["M9", 52.27, 175.98],
    ["M9", 52.27, 181.98], ["M9", 52.27, 187.98], ["M9", 95.47, 46.38], ["M9", 95.47, 52.38],
    ["M9", 95.47, 58.38], ["M9", 95.47, 132.78], ["M9", 95.47, 138.78], ["M9", 95.47, 144.78],
    ["M9", 95.47, 219.18], ["M9", 95.47, 225.18], ["M9", 95.47, 225.48], ["M9", 138.67, 8.88],
    ["M9", 138.67, 9.18], ["M9", 138.67, 15.18], ["M9", 138.67, 89.58], ["M9", 138.67, 95.58],
    ["M9", 138.67, 101.58], ["M9", 138.67, 175.98], ["M9", 138.67, 181.98], ["M9", 138.67, 187.98],
    ["M9", 181.87, 46.38], ["M9", 181.87, 52.38], ["M9", 181.87, 58.38], ["M9", 181.87, 132.78],
    ["M9", 181.87, 138.78], ["M9", 181.87, 144.78], ["M9", 181.87, 219.18], ["M9", 181.87, 225.18],
    ["M9", 181.87, 225.48], ["M9", 225.07, 8.88], ["M9", 225.07, 9.18], ["M9", 225.07, 15.18],
    ["M9", 225.07, 89.58], ["M9", 225.07, 95.58], ["M9", 225.07, 101.58], ["M9", 225.07, 175.98],
    ["M9", 225.07, 181.98], ["M9", 225.07, 187.98], ["M9", 268.27, 46.38], ["M9", 268.27, 52.38],
    ["M9", 268.27, 58.38], ["M9", 268.27, 132.78], ["M9", 268.27, 138.78], ["M9", 268.27, 144.78],
    ["M9", 268.27, 219.18], ["M9", 268.27, 225.18], ["M9", 268.27, 225.48], ["M9", 311.47, 8.88],
    ["M9", 311.47, 9.18], ["M9", 311.47, 15.18], ["M9", 311.47, 89.58], ["M9", 311.47, 95.58],
    ["M9", 311.47, 101.58], ["M9", 311.47, 175.98], ["M9", 311.47, 181.98], ["M9", 311.47, 187.98],
    ["M9", 354.67, 138.48], ["M9", 354.67, 138.78], ["M9", 354.67, 144.78], ["M9", 354.67, 219.18],
    ["M9", 354.67, 225.18], ["M9", 354.67, 225.48], ["M9", 397.87, 175.98], ["M9", 397.87, 181.98],
    ["M9", 397.87, 187.98],
]
