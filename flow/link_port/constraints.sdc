# Link port constraints as the flow reads them
source $::env(PROJECT_ROOT)/constraints/link_port.sdc

# Keep 100 ps in hand from the flit buffer read to the crossbar input
# register, where the final drop adds the bypass mux. The bound is for the
# flow alone and sign-off times the path against the clock, with the
# same uncertainty and setup, so 909 - 100 = 809 ps.
set_max_delay 809 -from [get_pins {u_buffer.*/rclk}] -to [get_cells {u_buffer.xb_*}]
