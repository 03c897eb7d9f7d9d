# Local port constraints

source [file join [file dirname [info script]] mode.tcl]

# Create the clock
create_clock -name core_clk -period $period [get_ports core_clk]

source [file join [file dirname [info script]] margins.tcl]

# Derate the typical-only macros by 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Drive every input and load every output, the fabric ports with more wire
if {$with_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {inj_* ej_*}]

# Set the port budgets of this mode. Paths between the levels run from
# register to register in one cycle: the top keeps 360 ps ahead of each input
# and 630 ps behind each output, and the core reset arrives after 400 ps.
# stat_run comes straight from the top's pin, with the top's own 320 ps and
# its wire to this port.
if {$mode eq "func"} {
    set top_input_budget 360
    set top_output_budget 630
    set reset_budget 400
    set run_budget 520
    set fabric_budget 520
} else {
    set top_input_budget $test_budget
    set top_output_budget $test_budget
    set reset_budget $test_budget
    set run_budget $test_budget
    set fabric_budget $test_budget
}

# Give the scan ports twice the top's share, because the top's test pins lie far off
set scan_budget [expr {0.40 * $period}]

source /opt/signoff/sdc.tcl

# core_clk
set core_outside [at_mean_arrival core_clk]

# Core reset
set_input_delay {*}$core_outside -max $reset_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# Run request from the top's pin
set_input_delay {*}$core_outside -max $run_budget [get_ports stat_run]
set_input_delay {*}$core_outside -min 0 [get_ports stat_run]

# Schedule, crossbar input and configuration
set top_inputs [get_ports -filter "direction == input" {sched_* xb_in_* cfg_*}]
set_input_delay {*}$core_outside -max $top_input_budget $top_inputs
set_input_delay {*}$core_outside -min 0 $top_inputs

# Crossbar output, parsed configuration and status pulses
set top_outputs [get_ports -filter "direction == output" {xb_out_* cfg_out_* stat_*}]
set_output_delay {*}$core_outside -max $top_output_budget $top_outputs
set_output_delay {*}$core_outside -min 0 $top_outputs

# Local injection and ejection
set fabric_inputs [get_ports -filter "direction == input" {inj_* ej_*}]
set_input_delay {*}$core_outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports -filter "direction == output" {inj_* ej_*}]
set_output_delay {*}$core_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

if {$mode eq "func"} {
    # The core reset gates inj_ready after registers that reset to the closed
    # value. The release therefore cannot change the output, and the assertion
    # acts asynchronously by design, so this path needs no setup budget.
    set_false_path -from [get_ports core_rst_n] -to [get_ports inj_ready]

    # The core reset gates ej_valid after its register, which resets to 0.
    # The release therefore cannot change the output, and the assertion acts
    # asynchronously by design, so this path needs no setup budget.
    set_false_path -from [get_ports core_rst_n] -to [get_ports ej_valid]
}

# Scan chain and test pins
set test_inputs [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core_outside -max $scan_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
