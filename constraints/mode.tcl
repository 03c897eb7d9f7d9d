# Mode and clock period

# Take the mode from sign-off, or from the flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "unknown mode $mode: expected func, shift or capture"
}

# Set the period in ps
if {$mode eq "func"} {
    set period 909
} else {
    set period 5000
}

# Share of the period given to test ports
set test_budget [expr {0.20 * $period}]

# Leave out driving cells only for writing timing views, where the
# driver of the clock port would otherwise be counted into every arc.
set with_drivers [expr {![info exists ::env(SDC_WITHOUT_DRIVERS)]}]
