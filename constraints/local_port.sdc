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

# Set the port budgets of this mode. The top's one-cycle paths leave 35%
# of the period outside the partition at each crossbar, schedule,
# configuration and status port. The core reset and the schedule state
# get 20%, because they come straight from registers of the top and still
# have to gate the ready and valid outputs within the cycle.
if {$mode eq "func"} {
    set top_budget [expr {0.35 * $period}]
    set reset_budget [expr {0.20 * $period}]
    set fabric_budget 500
} else {
    set top_budget $test_budget
    set reset_budget $test_budget
    set fabric_budget $test_budget
}

source /opt/signoff/sdc.tcl

# core_clk
set core_outside [at_mean_arrival core_clk]

# Core reset and schedule state
set gating_inputs [get_ports {core_rst_n sched_running sched_draining}]
set_input_delay {*}$core_outside -max $reset_budget $gating_inputs
set_input_delay {*}$core_outside -min 0 $gating_inputs

# Slot number, crossbar input and configuration
set top_inputs [get_ports -filter "direction == input" {sched_slot* sched_act sched_start xb_in_* cfg_*}]
set_input_delay {*}$core_outside -max $top_budget $top_inputs
set_input_delay {*}$core_outside -min 0 $top_inputs

# Crossbar output, parsed configuration and status pulses
set top_outputs [get_ports -filter "direction == output" {xb_out_* cfg_* stat_*}]
set_output_delay {*}$core_outside -max $top_budget $top_outputs
set_output_delay {*}$core_outside -min 0 $top_outputs

# Local injection and ejection
set fabric_inputs [get_ports -filter "direction == input" {inj_* ej_*}]
set_input_delay {*}$core_outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports -filter "direction == output" {inj_* ej_*}]
set_output_delay {*}$core_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# Scan chain and test pins
set test_inputs [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
