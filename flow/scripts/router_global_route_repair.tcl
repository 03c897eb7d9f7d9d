# Timing repair of the top on global routes

# Repair setup alone, without repair_design. On this top the design repair
# buffers some 45,000 nets that cross or enter the partitions against
# crosstalk, which no limit asks for. Slew and capacitance were repaired at
# placement.
#
# On global routes the clock nets read about twice their extracted delay,
# which puts the top's registers some 60 ps later against the partitions'
# pins than they are. A hold repair here buffered 3,700 paths that needed
# nothing and cost the fabric outputs their setup, so hold is repaired on
# the routed and extracted layout instead.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# Report the stage with the shared report
set ::env(LAYOUT_STAGE) 5_1_grt
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl
