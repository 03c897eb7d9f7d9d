# Local port constraints as the flow reads them
source $::env(PROJECT_ROOT)/constraints/local_port.sdc

# Keep 100 ps in hand from the flit buffer read to the crossbar input
# register, where the final drop adds the bypass mux. The bound is for the
# flow alone and sign-off times the path against the clock, with the
# same uncertainty and setup, so 909 - 100 = 809 ps.
set_max_delay 809 -from [get_pins {u_buffer.*/rclk}] -to [get_cells {u_buffer.xb_*}]

# Close the two fabric handshake inputs 100 ps inside their budget. The
# top's tree clocks this port's registers about 90 ps ahead of the top's
# own, which the fabric budgets count from, so the top needs that much of
# the port's share. At 60 ps a clean rebuild of the top missed setup at
# inj_valid by 7 ps, with too little hold at these inputs to delay the
# port's clock pin.
if {$mode eq "func"} {
    set_input_delay {*}$core_outside -max [expr {$fabric_budget + 100}] [get_ports {inj_valid ej_ready}]
}
