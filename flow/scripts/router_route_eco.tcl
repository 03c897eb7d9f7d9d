# Timing repair of the routed top

# The routed clock is the first that reads true: on global routes the clock
# nets read about twice their extracted delay. Setup and hold are therefore
# repaired here on the extracted wires, and only the repaired nets and the
# nets of cells that the legalizer moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Time the routed wires, recovery and removal included
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Read the functional mode's constraints
set ::SIGNOFF_MODE func
read_sdc $::env(ROUTER_SDC)
set_propagated_clock [all_clocks]
puts "route eco: func mode before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Delay the local port's clock pin while its fabric inputs miss setup and
# its fabric outputs and the hold of its inputs have room. The fabric
# budgets count from the top's registers, and the tree builder leaves the
# local port's pin within about 40 ps of where they need it, either way.
proc worst_slack_to {delay endpoints} {
  set path [lindex [find_timing_paths -path_delay $delay -to $endpoints] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}
set fabric_in [get_pins -filter "direction == input" {u_local/inj_* u_local/ej_*}]
set fabric_out [get_ports -filter "direction == output" {inj_* ej_*}]
set local_clock [get_pins u_local/core_clk]
set clock_box [[[$block findInst u_local] findITerm core_clk] getBBox]
set clock_x [expr {[$clock_box xCenter] / double([$block getDbUnitsPerMicron])}]
set clock_y [expr {[$clock_box yCenter] / double([$block getDbUnitsPerMicron]) - 1.0}]
# Each buffer must leave the inputs 10 ps of hold, for the flat timing that
# reads hold inside the partition a few picoseconds worse. Its hold cost is
# taken as 12 ps until one has been measured.
set hold_cost 12.0
set hold_before ""
for {set count 0} {$count < 6} {incr count} {
  set setup_in [worst_slack_to max $fabric_in]
  set setup_out [worst_slack_to max $fabric_out]
  set hold_in [worst_slack_to min $fabric_in]
  puts [format "route eco: fabric inputs %.1f ps, outputs %.1f ps, input hold %.1f ps" \
    $setup_in $setup_out $hold_in]
  if {$hold_before ne ""} {
    set hold_cost [expr {max($hold_before - $hold_in, 1.0)}]
  }
  if {$setup_in >= 10.0 || $setup_out < $setup_in + 40.0 || $hold_in - $hold_cost < 10.0} {
    break
  }
  set hold_before $hold_in
  insert_buffer -load_pins $local_clock -buffer_cell BUFx4f_ASAP7_75t_R -location [list $clock_x $clock_y]
}
puts "route eco: u_local's clock pin delayed by $count buffers"

# Repair setup, then hold, in the functional mode
repair_timing_helper -setup
repair_timing_helper -hold

# Repair hold in the capture mode, whose core reset the tester drives into
# the core reset synchronizer. The functional mode's exception on that
# reset is taken back first, since read_sdc adds to the constraints.
unset_path_exceptions -hold -from [get_ports core_rst_n]
set ::SIGNOFF_MODE capture
read_sdc $::env(ROUTER_SDC)
set_propagated_clock [all_clocks]

# Keep 25 ps more in hand at the synchronizer's reset pins. Flat timing
# counts the port's budget from the mean of every register, the
# partitions' too, which stand earlier than the top's, and reads this
# removal check about 20 ps worse than the top alone.
set_input_delay {*}[at_mean_arrival core_clk] -min -25 [get_ports core_rst_n]
puts "route eco: capture mode before repair"
report_worst_slack -min -digits 1
repair_timing_helper -hold

# Hold repair can push a setup path back over: in one rebuild it put four
# hold cells on the status clear input, and the status flags missed setup
# by 3 ps. Repair setup once more in the functional mode.
#
# read_sdc adds to the constraints, and the functional mode sets no input
# delay on the raw resets, so the capture mode's stay unless taken back.
# Left in place, they made the reset synchronizers' bounds read -865 ps in
# the functional mode, and the setup repair swapped the capture mode's hold
# cells on the core reset to a faster threshold, which left the removal
# check of the core reset synchronizer 61 ps short in shift and capture.
unset_input_delay -clock core_clk [get_ports core_rst_n]
foreach link {0 1 2 3} {
  unset_input_delay -clock lnk${link}_rx_clk [get_ports lnk${link}_rx_rst_n]
}
set ::SIGNOFF_MODE func
read_sdc $::env(ROUTER_SDC)
set_propagated_clock [all_clocks]
puts "route eco: functional mode after hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# It sizes cells only: with buffers it left a new buffer's input over the
# slew limit in the final drop's top (327 ps against 320 ps), and a repair
# of slew on the routed top with estimated wires added 3,456 buffers and
# broke setup by 296 ps.
repair_timing_helper -setup -skip_buffering

# Split each wire whose far end comes within 20 ps of the 320 ps slew
# limit with a buffer half way along it. In the final drop's top a 200 um
# wire from the crossbar to the local port's corner reached 327 ps at one
# buffer input, and sign-off's electrical check failed on it.
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set split 0
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set db_net [$block findNet $net_name]
  set driver [$db_net getFirstOutput]
  set load [$block findITerm $pin_name]
  if {$driver eq "NULL" || $load eq "NULL"} {
    continue
  }
  # Half way between the two pins. A partition's origin lies far from its
  # pins: taken for the driver, it put the split inside the partition, and
  # the legalizer then moved it 84 um away into a channel, which drew a link
  # port's scan output out to 0.405 ns.
  set driver_box [$driver getBBox]
  set load_box [$load getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set middle [list [expr {([$driver_box xCenter] + [$load_box xCenter]) / 2.0 / $dbu}] \
    [expr {([$driver_box yCenter] + [$load_box yCenter]) / 2.0 / $dbu}]]
  insert_buffer -load_pins $pin -buffer_cell BUFx4f_ASAP7_75t_R -location $middle \
    -buffer_name slew_split -net_name slew_split_net
  if {[$db_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$db_net getWire]
  }
  puts "route eco: split $net_name at ($middle) before $pin_name"
  incr split
}
puts "route eco: $split wires split for slew"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
detailed_placement
check_placement -verbose

# Take up the wires of the nets on each cell that the legalizer moved
set moved 0
set unwired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
}
puts "route eco: $moved cells moved, $unwired of their nets to route again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set markers [detailed_route_num_drvs]
puts "route eco: $markers router markers"
if {$markers > 0} {
  error "route eco: the route of the repaired top has $markers markers"
}

# Hold the routed result to the slew limit on its own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set_max_transition 320 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set over [regexp -all -line {\(VIOLATED\)} $slew_report]
puts "route eco: $over pins over the 320 ps slew limit after routing"
if {$over > 0} {
  puts $slew_report
  error "route eco: $over pins over the slew limit after routing"
}

# The core reset synchronizer's removal check in the capture mode, as
# sign-off reads it, on the routed result. The functional mode's
# exception on that reset is taken back first, as above.
unset_path_exceptions -hold -from [get_ports core_rst_n]
set ::SIGNOFF_MODE capture
read_sdc $::env(ROUTER_SDC)
set_propagated_clock [all_clocks]
set reset_hold [worst_slack_to min [get_pins {u_reset.stage*/RESETN}]]
puts [format "route eco: capture mode, core reset synchronizer removal slack %.1f ps" $reset_hold]
if {$reset_hold < 0} {
  error "route eco: the core reset synchronizer misses its removal check in the capture mode"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "route eco: wrote $::env(RESULTS_DIR)/5_2_route.odb"
