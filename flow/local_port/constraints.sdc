# Local port constraints as the flow reads them
source $::env(PROJECT_ROOT)/constraints/local_port.sdc

# Keep 100 ps in hand from the flit buffer read to the crossbar input
# register, where the final drop adds the bypass mux. The bound is for the
# flow alone and sign-off times the path against the clock, with the
# same uncertainty and setup, so 909 - 100 = 809 ps.
set_max_delay 809 -from [get_pins {u_buffer.*/rclk}] -to [get_cells {u_buffer.xb_*}]

# Close the two fabric handshake inputs 60 ps inside their budget. Each
# fans out across the port, and the top keeps only its own wire ahead of
# them, so the flow leaves the top that much more.
if {$mode eq "func"} {
    set_input_delay {*}$core_outside -max [expr {$fabric_budget + 60}] [get_ports {inj_valid ej_ready}]
}
