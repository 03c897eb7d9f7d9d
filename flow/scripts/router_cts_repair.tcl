# Timing repair of the top after the clock tree

# Read the constraints again, so that the port budgets count from the
# built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(ROUTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the test enables, which design repair leaves alone because case
# analysis holds them. A buffer beside each partition pin is fed from a
# strong buffer at the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {test_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    insert_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -buffer_cell BUFx4f_ASAP7_75t_R -location [list $x $y]
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list [expr {[$pin_box xCenter] / double($dbu) - 1.0}] [expr {[$pin_box yCenter] / double($dbu)}]]
  puts "test enables: $port buffered at the port and at each partition"
}

# Repair setup, then legalize the new cells. Hold waits for the routed and
# extracted layout: on placement estimates the local port's clock pin reads
# far enough ahead of the top's registers that the repair put 120 ps of
# hold buffers on fabric outputs that need none.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
