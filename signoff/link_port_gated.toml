# Link port partition, placed four times, final drop with clock gating
include = "signoff/link_port_gated.limits.toml"
design = "designs/link_port_gated.json"

[vars]
layout = "build/link_port/final-gated"

[files]
synth = "build/gated/link_port/synth/link_port.v"
def = "$layout/link_port.def"
gds = "$layout/link_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_port.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/link_port.sdc"]

# Flit buffer, five words of each entry
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/macro_fault_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

# Ejection buffer words, used only by the bench's local port
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/macro_fault_pkg.sv", "tb/macros/fakeregfile_64x64.sv"]

# Slot table
[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

# Port budgets. Paths to and from the top run register to register in one
# cycle, and the PCS ports keep the top's budgets plus 20 ps of the top's wire.
# The receive pin registers take the pins from a short clock branch of
# their own, one tree latency ahead of the balanced tree, so that their
# input hold needs little delay. Their budget counts from the receive clock
# pin (against = "pin" below), not from the mean arrival.
[[timing.offset]]
name = ["u_receive.pin_*"]
reason = "receive pin registers on an early branch of rx_clk; the receive inputs are timed against the clock pin"

[[timing.port]]
name = ["rx_valid", "rx_frame", "rx_flit*"]
modes = ["func"]
input_ns = [0.0, 0.430]
against = "pin"

[[timing.port]]
name = ["tx_valid", "tx_frame", "tx_flit*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["sched_*", "xb_in_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["xb_out_*", "stat_*"]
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

# Receive FIFO words, read only at the aligned slot once the frame toggle has passed its synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_receive.u_fifo.entry_*"]
reason = "FIFO words are read only where the aligned read pointer and the synchronized write pointer allow"

# Frame index and lap, held for a whole frame and taken after the synchronized frame toggle
[[crossing]]
scheme = "qualified"
from = ["u_receive.u_fifo.frame_index*", "u_receive.u_fifo.frame_lap*"]
reason = "held for 256 receive cycles and taken one cycle after the synchronized frame toggle"

# Frame toggle and Gray write pointer
[[crossing]]
scheme = "synchroniser"
from = ["u_receive.u_fifo.frame_toggle*", "u_receive.u_fifo.write_gray*"]
reason = "a toggle per frame word, and a pointer that changes one bit at a time"

# Receive reset into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_receive.u_rx_reset.stage2*"]
modes = ["func", "capture"]
reason = "assertion and release both pass a two-flop synchronizer before the read side sees them"

# Raw receive reset into the receive reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "asserted asynchronously by the PCS, released through the receive reset synchronizer"

# Core reset into the receive reset synchronizer, so that it also clears the receive front end
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_receive.u_rx_reset.stage1", "u_receive.u_rx_reset.stage2"]
modes = ["func"]
reason = "the core reset asserts the receive reset at once and is released through the receive reset synchronizer"

# Test modes bypass the reset synchronizers, so the tester drives every reset
[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode selects the raw reset in both test modes, and the tester holds it steady around every capture"

# The gated revision keeps the base's outline, pins and floorplan: its layout
# starts from the base's floorplan database, whose placed cells (memories
# and taps) the start file holds
[frozen]
start = "build/link_port/layout/results/asap7/link_port/base/2_floorplan_start.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the gated revision is laid out again in the base's outline, pin map and macro places"

# Hop latency, link pin to link pin at the earliest slot, from the bench
[[goal]]
figure = "bench_hop_bypassed_cycles"
max = 11

[[goal]]
figure = "bench_hop_buffered_cycles"
max = 14
