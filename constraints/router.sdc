# Router top constraints

source [file join [file dirname [info script]] mode.tcl]

# Create the clocks
create_clock -name core_clk -period $period [get_ports core_clk]
foreach link {0 1 2 3} {
    create_clock -name lnk${link}_rx_clk -period $period [get_ports lnk${link}_rx_clk]
}

source [file join [file dirname [info script]] margins.tcl]

# Drive every input and load every output, the fabric ports with more wire
if {$with_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {inj_* ej_*}]

# Set the port budgets of this mode
if {$mode eq "func"} {
    set tx_budget 400
    set fabric_budget 500
    set status_budget 320
} else {
    set tx_budget $test_budget
    set fabric_budget $test_budget
    set status_budget $test_budget
}

source /opt/signoff/sdc.tcl

# core_clk
set core_outside [at_mean_arrival core_clk]

# Link transmit
set tx_outputs [get_ports {lnk*_tx_valid lnk*_tx_frame lnk*_tx_flit[*]}]
set_output_delay {*}$core_outside -max $tx_budget $tx_outputs
set_output_delay {*}$core_outside -min 0 $tx_outputs

# Local injection and ejection
set fabric_inputs [get_ports -filter "direction == input" {inj_* ej_*}]
set_input_delay {*}$core_outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports -filter "direction == output" {inj_* ej_*}]
set_output_delay {*}$core_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# Reset gates of the ready and valid outputs
if {$mode eq "func"} {
    # The core reset reaches inj_ready, ej_valid, lnkN_tx_valid and
    # lnkN_tx_flit through each partition's output gates, after registers
    # that hold 0 from the first edge of the reset. The release therefore
    # cannot change these outputs, and the assertion acts asynchronously by
    # design, so these paths need no setup budget.
    set_false_path -through [get_pins {u_link*/core_rst_n u_local/core_rst_n}] \
        -to [get_ports {inj_ready ej_valid lnk*_tx_valid lnk*_tx_flit[*]}]
}

# Status
set status_inputs [get_ports -filter "direction == input" stat_*]
set_input_delay {*}$core_outside -max $status_budget $status_inputs
set_input_delay {*}$core_outside -min 0 $status_inputs
set status_outputs [get_ports -filter "direction == output" stat_*]
set_output_delay {*}$core_outside -max $status_budget $status_outputs
set_output_delay {*}$core_outside -min 0 $status_outputs

# Scan chains of the core domain and test pins
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[9]}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set test_outputs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9]}]
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# Core reset, driven by the tester through the bypass in test modes
if {$mode ne "func"} {
    set_input_delay {*}$core_outside -max $test_budget [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
}

# lnk0_rx_clk to lnk3_rx_clk
foreach link {0 1 2 3} {
    set rx_clock lnk${link}_rx_clk
    set rx_outside [at_mean_arrival $rx_clock]

    # Link receive, timed in function from the receive clock at its pin
    # because the clock arrives with the data from the PCS
    set rx_inputs [get_ports "lnk${link}_rx_valid lnk${link}_rx_frame lnk${link}_rx_flit\[*\]"]
    if {$mode eq "func"} {
        set_input_delay -clock $rx_clock -max 410 $rx_inputs
        set_input_delay -clock $rx_clock -min 0 $rx_inputs
    } else {
        set_input_delay {*}$rx_outside -max $test_budget $rx_inputs
        set_input_delay {*}$rx_outside -min 0 $rx_inputs
    }

    # Raw receive reset, driven by the tester through the bypass in test modes
    if {$mode ne "func"} {
        set_input_delay {*}$rx_outside -max $test_budget [get_ports lnk${link}_rx_rst_n]
        set_input_delay {*}$rx_outside -min 0 [get_ports lnk${link}_rx_rst_n]
    }

    # Scan chain of the receive domain
    set chain [expr {2 * $link + 1}]
    set_input_delay {*}$rx_outside -max $test_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$rx_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$rx_outside -max $test_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$rx_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

if {$mode eq "func"} {
    # Raw core reset into the core reset synchronizer. One period keeps the
    # release at both synchronizer flops within the same cycle.
    set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
    # Drop the hold check of the unclocked raw reset, which the bound above replaces
    set_false_path -hold -from [get_ports core_rst_n]

    # Core reset into each link port's receive reset synchronizer, which it
    # asserts asynchronously and which releases it on the receive clock. The
    # link port bounds its own part to one period, and so does the top.
    set core_reset [get_cells u_reset.stage2*]
    set_max_delay 909 -ignore_clock_latency -from $core_reset -to [get_clocks lnk*_rx_clk]
    # Drop the hold check between unrelated clocks, which the bound above replaces
    set_false_path -hold -from $core_reset -to [get_clocks lnk*_rx_clk]

    # Raw receive resets to the link ports, which synchronize them. 300 ps
    # of wire here and the link port's own 600 ps stay within one period.
    set_max_delay 300 -ignore_clock_latency -from [get_ports lnk*_rx_rst_n]
    # Drop the hold check of the unclocked raw resets, which the bound above replaces
    set_false_path -hold -from [get_ports lnk*_rx_rst_n]
}
