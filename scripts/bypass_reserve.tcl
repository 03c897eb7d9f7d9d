# Bypass reserve of the flit buffer read

# The final drop adds the bypass mux between the flit buffer read and the
# crossbar input register, so this path must keep a reserve at the slow
# corner against the real clock. The flow's own tighter bound on it is not
# read here: the sign-off constraints are.
set reserve [expr {[info exists ::env(BYPASS_RESERVE_PS)] ? $::env(BYPASS_RESERVE_PS) : 100}]
puts "bypass reserve: $::env(BYPASS_DEF), at least $reserve ps"

# Read the slow corner and the layout
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(BYPASS_DEF)

# Time with the clock tree where the layout is routed, else with ideal
# clocks, since a placed layout has no tree yet
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_sdc $::env(BYPASS_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# Take the extracted wires where there are some, else extract or estimate them
set spef [expr {[info exists ::env(BYPASS_SPEF)] ? $::env(BYPASS_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  puts "bypass reserve: wires from $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/bypass_reserve.spef
  read_spef $::env(RESULTS_DIR)/bypass_reserve.spef
  puts "bypass reserve: wires extracted from the routed layout"
} else {
  estimate_parasitics -placement
  puts "bypass reserve: not routed, wires estimated from the placement and clocks ideal"
}

# Collect the buffer memories' read clocks and the crossbar input registers
set reads [get_pins -quiet {u_buffer.*/rclk}]
set captures [get_cells -quiet {u_buffer.xb_*}]
if {[llength $reads] == 0 || [llength $captures] == 0} {
  puts "bypass reserve: FAIL, found [llength $reads] read clock pins and [llength $captures] crossbar input registers"
  exit 1
}
puts "bypass reserve: [llength $reads] read clock pins, [llength $captures] crossbar input registers"

# Find the worst path between them
set paths [find_timing_paths -from $reads -to $captures -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "bypass reserve: FAIL, no timed path from the reads to the crossbar input registers"
  exit 1
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
set endpoint [get_full_name [get_property $worst endpoint]]
report_checks -from $reads -to $captures -path_delay max -fields {slew capacitance fanout} -digits 1

# Judge the reserve
set verdict [expr {$slack >= $reserve ? "PASS" : "FAIL"}]
puts [format "bypass reserve: %s, worst slack %.1f ps at %s, reserve %s ps" $verdict $slack $endpoint $reserve]
if {$verdict ne "PASS"} {
  exit 1
}
