# Timing and area of a stage

# Read the stage's database when run on its own; inside a stage's hook the
# design and its parasitics are already loaded
set stage $::env(LAYOUT_STAGE)
if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $stage.odb $stage.sdc

  # Read the constraints again behind the tree, so that port budgets count
  # from this stage's mean clock arrival and not from an earlier stage's
  if {$stage ne "3_place"} {
    set ::clock_tree_built 1
    source $::env(LAYOUT_SDC_FILE)
    set_propagated_clock [all_clocks]
  }
  if {[string match 6_* $stage] || [string match 5_*route* $stage]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/${stage}_report.spef
    read_spef $::env(RESULTS_DIR)/${stage}_report.spef
  } else {
    estimate_parasitics -placement
  }
}

# Summary figures: setup at the slow corner, hold at both
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report

# List the worst endpoints of each path group, then the worst paths in full
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 2 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_clock_skew >> $report
report_design_area >> $report
puts "report: wrote $report"
