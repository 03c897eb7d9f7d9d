# Flat timing across the hierarchy

# One session times one corner in one mode, from the FLAT_ settings that
# the make target flat-timing gives. It exits with 1 on a missing input, an
# error or a negative slack.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc require {file} {
  if {![file isfile $file]} {
    error "missing input $file"
  }
  return $file
}

proc flat_timing {} {
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  set report [setting FLAT_REPORT]
  if {$corner ni {slow fast}} {
    error "unknown corner $corner"
  }

  # Check every input before reading any
  set libraries [lmap file [setting FLAT_LIBERTY] {require $file}]
  set netlists [lmap file [setting FLAT_NETLISTS] {require $file}]
  set spefs [setting FLAT_SPEF]
  if {[llength $spefs] % 2 == 0} {
    error "FLAT_SPEF needs the top's file and then instance and file pairs"
  }
  foreach file [concat [lindex $spefs 0] [lmap {instance file} [lrange $spefs 1 end] {set file}]] {
    require $file
  }
  set sdc [require [setting FLAT_SDC]]
  puts "flat timing: $corner corner, $mode mode"

  # Read the cells and link the top with its partitions
  foreach file $libraries {
    read_liberty $file
  }
  foreach file $netlists {
    read_verilog $file
  }
  link_design router

  # Annotate the top's wires and each partition's, under its instance
  read_spef [lindex $spefs 0]
  foreach {instance file} [lrange $spefs 1 end] {
    if {[llength [get_cells $instance]] != 1} {
      error "no instance $instance for $file"
    }
    read_spef -path $instance $file
  }
  report_parasitic_annotation

  # Read the top's constraints in this mode, with the tree built
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  partition_constraints $mode

  # Hold scan_en high at the scan flops alone while shifting, and leave the
  # clock gates' test enable free, which opens them as the high level does.
  # OpenSTA passes no rising edge through a gate whose enable is held at 1,
  # and would leave every gated register untimed.
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  if {$mode eq "shift" && [llength $gates] > 0} {
    set enables [get_pins -hierarchical -quiet -filter "name == SE"]
    set flops [lsearch -all -inline -not -glob [lmap pin $enables {
      list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]
    }] "* ICG*"]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins [lmap flop $flops {lindex $flop 0}]]
    puts "flat timing: scan_en held at 1 on [llength $flops] scan flops, free on [llength $gates] clock gates"
  }

  # Report setup and hold, with the worst paths
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_total [total_negative_slack -max]
  set hold_total [total_negative_slack -min]
  set summary [format "flat timing: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
    $corner $mode $setup $setup_total $hold $hold_total]
  set channel [open $report w]
  puts $channel $summary

  # Record each group's clock arrival, which the port budgets count from
  set groups {link0 u_link0 link1 u_link1 link2 u_link2 link3 u_link3 local u_local top ""}
  report_clock_groups core_clk $groups $channel
  report_clock_groups core_clk $groups
  close $channel
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay min -group_path_count 10 -format end >> $report
  report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 2 -fields {slew capacitance fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
  puts $summary
  puts "flat timing: wrote $report"
  return [expr {$setup >= 0 && $hold >= 0}]
}

# Apply the partitions' own bounds under each instance. These repeat the
# crossings and memory derates of the partitions' constraints, which the
# top's constraints leave out because the top sees the partitions as blocks.
proc partition_constraints {mode} {
  set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34}
  foreach memory $memories {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells] == 0} {
      error "no Liberty cell $memory"
    }
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }

  foreach link {0 1 2 3} {
    set instance u_link$link
    set core [get_clocks core_clk]
    set receive [get_clocks lnk${link}_rx_clk]

    # Bound each crossing into the core domain, and drop its hold check
    foreach {pattern bound} {
      u_receive.u_fifo.entry_* 600
      u_receive.u_fifo.write_gray* 909
      u_receive.u_fifo.frame_toggle* 909
      u_receive.u_fifo.frame_index* 909
      u_receive.u_fifo.frame_lap* 909
      u_receive.u_rx_reset.stage2* 909
    } {
      set cells [get_cells $instance/$pattern]
      if {[llength $cells] == 0} {
        error "no cells $instance/$pattern"
      }
      set_max_delay $bound -ignore_clock_latency -from $cells -to $core
      set_false_path -hold -from $cells -to $core
    }

    if {$mode ne "func"} {
      # The tester holds the raw receive reset steady around every capture,
      # as the link port's own crossing list states, so it races no edge of
      # the core clock, which reaches the link port's core registers about
      # 150 ps after the receive clock reaches its pin
      set_false_path -hold -from [get_ports lnk${link}_rx_rst_n] -to $core
    }

    if {$mode eq "func"} {
      # Bound the core reset into the receive reset synchronizer
      set pin [get_pins $instance/core_rst_n]
      set_max_delay 909 -ignore_clock_latency -from $core -through $pin -to $receive
      set_false_path -hold -from $core -through $pin -to $receive

      # Bound the raw receive reset by the sum of the top's 300 ps and the
      # link port's 600 ps, which the two levels split
      set port [get_ports lnk${link}_rx_rst_n]
      set_max_delay 900 -ignore_clock_latency -from $port
      set_false_path -hold -from $port
    }
  }
}

source [file join [file dirname [info script]] clock_groups.tcl]
set sta_recovery_removal_checks_enabled 1
if {[catch {flat_timing} met]} {
  puts "flat timing: FAIL: $met"
  exit 1
}
if {!$met} {
  puts "flat timing: FAIL: negative slack"
  exit 1
}
puts "flat timing: PASS"
exit 0
