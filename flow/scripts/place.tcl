# Setup repair after detailed placement

# Repair setup only. Hold waits for the clock tree, since with ideal
# clocks it would fill the channels beside the memories with buffers.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
