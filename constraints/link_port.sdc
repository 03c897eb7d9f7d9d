# Link port constraints

source [file join [file dirname [info script]] mode.tcl]

# Create the clocks
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rx_clk -period $period [get_ports rx_clk]

source [file join [file dirname [info script]] margins.tcl]

# Derate the typical-only macros by 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Drive every input and load every output
if {$with_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Set the port budgets of this mode. Paths between the levels run from
# register to register in one cycle: the top keeps 360 ps ahead of each input
# and 630 ps behind each output, and the core reset arrives after 400 ps.
if {$mode eq "func"} {
    set top_input_budget 360
    set top_output_budget 630
    set reset_budget 400
    set rx_budget 430
    set tx_budget 420
} else {
    set top_input_budget $test_budget
    set top_output_budget $test_budget
    set reset_budget $test_budget
    set rx_budget $test_budget
    set tx_budget $test_budget
}

# Give the scan ports twice the top's share, because the top's test pins lie far off
set scan_budget [expr {0.40 * $period}]

source /opt/signoff/sdc.tcl

# core_clk
set core_outside [at_mean_arrival core_clk]

# Core reset
set_input_delay {*}$core_outside -max $reset_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# Schedule, crossbar input and configuration
set core_inputs [get_ports {sched_* xb_in_* cfg_*}]
set_input_delay {*}$core_outside -max $top_input_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# Crossbar output and status pulses
set core_outputs [get_ports {xb_out_* stat_*}]
set_output_delay {*}$core_outside -max $top_output_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Link transmit
set tx_outputs [get_ports {tx_valid tx_frame tx_flit[*]}]
set_output_delay {*}$core_outside -max $tx_budget $tx_outputs
set_output_delay {*}$core_outside -min 0 $tx_outputs

if {$mode eq "func"} {
    # The core reset gates tx_valid and tx_flit after their registers, which
    # hold 0 from the first edge of the reset. The release therefore cannot
    # change the outputs, and the assertion acts asynchronously by design, so
    # these paths need no setup budget.
    set_false_path -from [get_ports core_rst_n] -to [get_ports {tx_valid tx_flit[*]}]
}

# Scan chain 0 and test pins
set core_test_inputs [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core_outside -max $scan_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]

# rx_clk
set rx_outside [at_mean_arrival rx_clk]

# Link receive, timed in function from the receive clock at its pin because
# the clock arrives with the data from the PCS
set rx_inputs [get_ports {rx_valid rx_frame rx_flit[*]}]
if {$mode eq "func"} {
    set_input_delay -clock rx_clk -max $rx_budget $rx_inputs
    set_input_delay -clock rx_clk -min 0 $rx_inputs
} else {
    set_input_delay {*}$rx_outside -max $rx_budget $rx_inputs
    set_input_delay {*}$rx_outside -min 0 $rx_inputs
}

# Raw receive reset, driven by the tester through the bypass in test modes
if {$mode ne "func"} {
    set_input_delay {*}$rx_outside -max $test_budget [get_ports rx_rst_n]
    set_input_delay {*}$rx_outside -min 0 [get_ports rx_rst_n]
}

# Scan chain 1
set_input_delay {*}$rx_outside -max $scan_budget [get_ports {scan_in[1]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$rx_outside -max $scan_budget [get_ports {scan_out[1]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[1]}]

# Receive FIFO words. A word is read no sooner than one core period after
# the receive edge that wrote it, whatever the phase. Bounding the path to
# 600 ps leaves 309 ps of that period for the difference between the two
# clock trees, so the word is stable when the read register takes it.
set fifo_entries [get_cells {u_receive.u_fifo.entry_*}]
set_max_delay 600 -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
# Drop the hold check between unrelated clocks, which the bound above replaces
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]

# Gray write pointer into its synchronizers. One period keeps the spread
# between its bits under one write period, so a synchronized pointer is
# always either the old or the new value.
set write_pointer [get_cells {u_receive.u_fifo.write_gray*}]
set_max_delay 909 -ignore_clock_latency -from $write_pointer -to [get_clocks core_clk]
# Drop the hold check between unrelated clocks, which the bound above replaces
set_false_path -hold -from $write_pointer -to [get_clocks core_clk]

# Frame toggle into its synchronizer, and the frame index and lap that the
# core takes after the toggle has passed it. The index and lap settle within
# one period of the edge that wrote them, while the toggle written at that
# edge needs at least two core edges to pass the synchronizer.
set frame_marks [get_cells {u_receive.u_fifo.frame_toggle* u_receive.u_fifo.frame_index* u_receive.u_fifo.frame_lap*}]
set_max_delay 909 -ignore_clock_latency -from $frame_marks -to [get_clocks core_clk]
# Drop the hold check between unrelated clocks, which the bound above replaces
set_false_path -hold -from $frame_marks -to [get_clocks core_clk]

# Receive reset into the core domain, through its two-flop synchronizer
set rx_reset [get_cells {u_receive.u_rx_reset.stage2*}]
set_max_delay 909 -ignore_clock_latency -from $rx_reset -to [get_clocks core_clk]
# Drop the hold check between unrelated clocks, which the bound above replaces
set_false_path -hold -from $rx_reset -to [get_clocks core_clk]

if {$mode eq "func"} {
    # Raw receive reset into the receive reset synchronizer. The top takes
    # 300 ps of one period from its pin to this port, and the 600 ps here keep
    # the release at both synchronizer flops within the same cycle.
    set_max_delay 600 -ignore_clock_latency -from [get_ports rx_rst_n]
    # Drop the hold check of the unclocked raw reset, which the bound above replaces
    set_false_path -hold -from [get_ports rx_rst_n]

    # Core reset into the receive reset synchronizer, which also clears the
    # receive front end. One period keeps the release at both synchronizer
    # flops within the same cycle.
    set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks rx_clk]
    # Drop the hold check between unrelated clocks, which the bound above replaces
    set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks rx_clk]
}
