# Slew repair of a routed partition on the nets that the test pins hold
#
# The flow repairs design rules in the functional mode, where the
# constraints hold scan_en and test_mode by case analysis, so the timer
# gives the nets behind them no slew and their drivers are never sized.
# Sign-off judges every pin's slew whatever the mode holds. This stage reads
# the routed database with its own extraction, finds the input pins over
# the slew limit with scan_en and test_mode free that are not over it with
# them held, and sizes up each such pin's driver until the net meets the
# limit. Only the sized cells and the cells that legalization moves beside
# them are placed again, and only their nets routed again. Where no pin is
# over, the stage writes nothing, so the routed database stays as it was.
#
# Reads RESULTS_DIR/5_2_route_pre_eco.odb and writes RESULTS_DIR/5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# The larger sizes of each cell that the repair has put on such nets, in
# order. A driver of another kind stops the stage.
set upsizes {
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f
}
proc next_size {master} {
  global upsizes
  if {![regexp {^(INV|BUF)(x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind size suffix]} {
    error "route slew eco: no larger size known for $master"
  }
  set sizes [lsearch -all -inline -glob $upsizes "$kind*"]
  set at [lsearch -exact $sizes "$kind$size"]
  if {$at < 0 || $at == [llength $sizes] - 1} {
    error "route slew eco: no larger size known for $master"
  }
  return "[lindex $sizes [expr {$at + 1}]]_$suffix"
}

# Input pins over their slew limit, as a dictionary of pin to slew in ps
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set report [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [get_property $pin direction] eq "input"} {
        dict set pins $name $slew
      }
    }
  }
  return $pins
}

set held [slew_violators]
set test_ports [get_ports -quiet {scan_en test_mode}]
if {[llength $test_ports] == 0} {
  error "route slew eco: no scan_en or test_mode port"
}
unset_case_analysis $test_ports
set free [slew_violators]
set hidden [dict create]
dict for {name slew} $free {
  if {![dict exists $held $name]} {
    dict set hidden $name $slew
  }
}
puts [format "route slew eco: %d input pins over the slew limit with the test pins held, %d with them free, %d of them only then" \
  [dict size $held] [dict size $free] [dict size $hidden]]
if {[dict size $hidden] == 0} {
  puts "route slew eco: nothing to repair, the routed database is unchanged"
  exit 0
}

# The drivers of the nets with such pins
set drivers [dict create]
dict for {name slew} $hidden {
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "route slew eco: the net of $name has no driving cell"
  }
  dict set drivers [[$driver getInst] getName] [$net getName]
  puts [format "route slew eco: %s at %.1f ps, net %s driven by %s (%s)" $name $slew [$net getName] \
    [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Size each driver up, one step a round, until none of its loads is over
set db [ord::get_db]
set sized {}
for {set round 0} {$round < 4 && [dict size $drivers] > 0} {incr round} {
  dict for {name net_name} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set larger [next_size $master]
    set larger_master [$db findMaster $larger]
    if {$larger_master eq "NULL"} {
      error "route slew eco: $larger is not in the libraries"
    }
    $inst swapMaster $larger_master
    if {$name ni $sized} {
      lappend sized $name
    }
    puts "route slew eco: $name from $master to $larger"
  }
  # The wire of a sized driver stays as it was, so its extraction serves
  set left [slew_violators]
  set still [dict create]
  dict for {name net_name} $drivers {
    foreach iterm [[$block findNet $net_name] getITerms] {
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $left $pin_name]} {
        dict set still $name $net_name
      }
    }
  }
  set drivers $still
}
if {[dict size $drivers] > 0} {
  error "route slew eco: [dict size $drivers] drivers still leave pins over the limit"
}

# Legalize the sized cells with every other placed cell held where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $sized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of the nets on each sized or moved cell
set moved 0
set unwired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name ni $sized && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  if {$name ni $sized} {
    incr moved
  }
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
puts "route slew eco: [llength $sized] cells sized, $moved other cells moved, $unwired nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_slew_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set markers [detailed_route_num_drvs]
puts "route slew eco: $markers router markers"
if {$markers > 0} {
  error "route slew eco: the route of the repaired partition has $markers markers"
}

# The repaired nets on the new route, with the test pins free
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set after [slew_violators]
set over 0
dict for {name slew} $hidden {
  if {[dict exists $after $name]} {
    puts [format "route slew eco: %s still at %.1f ps after routing" $name [dict get $after $name]]
    incr over
  }
}
if {$over > 0} {
  error "route slew eco: $over pins still over the slew limit after routing"
}
puts [format "route slew eco: %d input pins over the limit with the test pins free after the repair" [dict size $after]]
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "route slew eco: wrote $::env(RESULTS_DIR)/5_2_route.odb"
