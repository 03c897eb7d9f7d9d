# Timing after placement, function mode

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_STAGE)
load_design $stage.odb 3_place.sdc
estimate_parasitics -placement

# Setup is worst at the slow corner, so the summary figures are its own
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report

# List the worst endpoints of each path group, then the worst paths in full
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_design_area >> $report
puts "report: wrote $report"
