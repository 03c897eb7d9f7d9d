# Link port constraints as the flow reads them
source $::env(PROJECT_ROOT)/constraints/link_port.sdc

# Keep 100 ps in hand from the flit buffer read to the crossbar input
# register, where the final drop adds the bypass mux. The bound is for the
# flow alone and sign-off times the path against the clock, with the
# same uncertainty and setup, so 909 - 100 = 809 ps.
set_max_delay 809 -from [get_pins {u_buffer.*/rclk}] -to [get_cells {u_buffer.xb_*}]

# Close the schedule and configuration inputs 30 ps inside their budget,
# which the top shares out from its slot counter and parser across the
# whole link row
if {$mode eq "func"} {
    set_input_delay {*}$core_outside -max [expr {$top_input_budget + 30}] [get_ports {sched_* cfg_*}]
}
