# Clock root of the top

# Drive core_clk from a root buffer in the middle of the crossbar junction,
# with a buffer at the port and a repeater between them. The tree builder
# then builds one tree below the root net and balances it to the
# partitions' clock latencies.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx12f_ASAP7_75t_R

# Find the junction between the link row and the local port
set row_x1 1e9
set row_x2 -1e9
set row_top -1e9
set local_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst findITerm rx_clk] ne "NULL"} {
    set row_x1 [expr {min($row_x1, [$box xMin])}]
    set row_x2 [expr {max($row_x2, [$box xMax])}]
    set row_top [expr {max($row_top, [$box yMax])}]
  } else {
    set local_bottom [expr {min($local_bottom, [$box yMin])}]
  }
}
if {$row_top < 0 || $local_bottom > 1e8} {
  error "clock root: the link row or the local port is missing"
}
set root_x [expr {($row_x1 + $row_x2) / 2.0 / $dbu}]
set root_y [expr {($row_top + $local_bottom) / 2.0 / $dbu}]

# Start from the clock port's pin
set port [$block findBTerm core_clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set port_y [expr {[$port_box yCenter] / double($dbu) + 1.0}]

# Insert the port buffer, the repeater and the root, each after the one
# before. The net that keeps the loads moves down the chain, so the nets and
# buffers are named once the chain stands. No buffer takes the name of a
# net, which would make the SPEF's node names ambiguous.
set port_buffer [insert_buffer -net core_clk -buffer_cell $buffer_cell \
  -location [list $port_x $port_y]]
set repeater [insert_buffer -net [[$port_buffer findITerm Y] getNet] -buffer_cell $buffer_cell \
  -location [list [expr {($port_x + $root_x) / 2.0}] $root_y]]
set root [insert_buffer -net [[$repeater findITerm Y] getNet] -buffer_cell $buffer_cell \
  -location [list $root_x $root_y]]
foreach inst [list $port_buffer $repeater $root] name {core_clk_port_buffer core_clk_repeater core_clk_root_buffer} {
  $inst rename $name
}
foreach inst [list $port_buffer $repeater $root] name {core_clk_feed core_clk_trunk core_clk_root} {
  [[$inst findITerm Y] getNet] rename $name
}
set root_net [[$root findITerm Y] getNet]

# Keep the three buffers through the tree and the repairs
foreach inst [list $port_buffer $repeater $root] {
  set_dont_touch [$inst getName]
  puts "clock root: [$inst getName] at ([format %.2f [expr {[lindex [$inst getLocation] 0] / double($dbu)}]],\
 [format %.2f [expr {[lindex [$inst getLocation] 1] / double($dbu)}]])"
}

# Build the tree from the root net alone
append ::env(CTS_ARGS) " -clk_nets [$root_net getName]"
puts "clock root: the tree starts at net [$root_net getName] with [llength [$root_net getITerms]] sinks"
