# Uncertainty, test pins and derates

# Apply the clock uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan muxes on functional data except while shifting
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Select the reset bypass in both test modes, so that the tester controls every reset
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
