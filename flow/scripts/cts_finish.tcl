# Memory clock pins on the register tree, then timing repair

set block [ord::get_db_block]

# Follow a clock net down through the tree and return the nets that
# drive register clock pins, each with its driving tree cell. The walk
# stops at clock gates, so that no memory is hung on a gated branch.
proc register_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set driver "NULL"
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match "ICG*" [$master getName]]} {
        continue
      } elseif {[$master isSequential] && [$master getType] ne "BLOCK"} {
        incr sinks
      } elseif {[$iterm isInputSignal] && [$master getType] ne "BLOCK"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
    if {$sinks > 0 && $driver ne "NULL"} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return "NULL"
}

# Group the detached pins by memory and clock net
set groups [dict create]
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend groups [list $inst_name $net_name] $pin_name
}

# Give each memory a buffer of the leaf's size on the leaf's own input
# net, next to the memory's clock pins, so the memory is clocked as late
# as the registers around it
set count 0
dict for {key pins} $groups {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  set xs {}
  set ys {}
  foreach pin_name $pins {
    set box [[$inst findITerm $pin_name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

  set best ""
  set best_distance 0
  foreach leaf [register_leaves $root] {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no register leaf below [$root getName] for $inst_name"
  }
  lassign $best leaf_net leaf_driver
  set parent [[signal_iterm $leaf_driver INPUT] getNet]

  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkmacro_$count"]
  set clock_net [odb::dbNet_create $block "clkmacro_net_$count"]
  $clock_net setSigType CLOCK
  [signal_iterm $buffer INPUT] connect $parent
  [signal_iterm $buffer OUTPUT] connect $clock_net
  foreach pin_name $pins {
    [$inst findITerm $pin_name] connect $clock_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $inst_name [join $pins /] on [$parent getName] beside leaf [$leaf_driver getName]"
  incr count
}
detailed_placement
puts "clock tree: $count memory clock buffers added"

# Move the receive pin registers off the tree onto a short branch of
# their own: a root buffer at the clock port and leaf buffers beside them.
# Their input hold then needs far less delay than with the tree's whole
# latency. A delay cell at each register's output takes up the skew to
# the FIFO entries once per bit, ahead of its fanout to every entry.
if {[info exists ::env(EARLY_CLOCK_SINKS)]} {
  set per_leaf [expr {[info exists ::env(EARLY_CLOCK_FANOUT)] ? $::env(EARLY_CLOCK_FANOUT) : 36}]
  set leaf_master [[ord::get_db] findMaster $::env(EARLY_CLOCK_LEAF)]
  set delay_master [[ord::get_db] findMaster $::env(EARLY_CLOCK_OUTPUT_DELAY)]

  # Collect the registers and the port they are clocked from
  set sinks {}
  set port_net ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $::env(EARLY_CLOCK_SINKS) {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend sinks [list $inst $x $y]
  }
  if {[llength $sinks] == 0} {
    error "clock tree: no register matches $::env(EARLY_CLOCK_SINKS)"
  }
  set port_net [[$block findBTerm $::env(EARLY_CLOCK_PORT)] getNet]

  # Take them off their leaves, and drop leaves left without a load
  set emptied {}
  foreach sink $sinks {
    set iterm [[lindex $sink 0] findITerm CLK]
    lappend emptied [$iterm getNet]
    $iterm disconnect
  }
  set removed 0
  foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }

  # Put a root buffer at the port where one is named, so that the port
  # keeps one light load; else the leaves hang on the port's net
  set trunk $port_net
  if {$::env(EARLY_CLOCK_ROOT) ne ""} {
    set port_box [lindex [[$block findBTerm $::env(EARLY_CLOCK_PORT)] getBPins] 0]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(EARLY_CLOCK_ROOT)] "clkearly_root"]
    set trunk [odb::dbNet_create $block "clkearly_trunk"]
    $trunk setSigType CLOCK
    [signal_iterm $root INPUT] connect $port_net
    [signal_iterm $root OUTPUT] connect $trunk
    $root setLocation [[$port_box getBBox] xMin] [[$port_box getBBox] yMin]
    $root setPlacementStatus PLACED
  }

  # Hang each run of registers along the edge on a leaf of its own
  set sinks [lsort -integer -index 1 $sinks]
  set leaves [expr {([llength $sinks] + $per_leaf - 1) / $per_leaf}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set group [lrange $sinks [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    set gx [lmap sink $group {lindex $sink 1}]
    set gy [lmap sink $group {lindex $sink 2}]
    set buffer [odb::dbInst_create $block $leaf_master "clkearly_leaf_$leaf"]
    set net [odb::dbNet_create $block "clkearly_net_$leaf"]
    $net setSigType CLOCK
    [signal_iterm $buffer INPUT] connect $trunk
    [signal_iterm $buffer OUTPUT] connect $net
    foreach sink $group {
      [[lindex $sink 0] findITerm CLK] connect $net
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$gx] / double([llength $gx]))}] \
      [expr {round([tcl::mathop::+ {*}$gy] / double([llength $gy]))}]
    $buffer setPlacementStatus PLACED
  }

  # Delay each register's output once, ahead of its fanout
  set delayed 0
  foreach sink $sinks {
    set inst [lindex $sink 0]
    set output [signal_iterm $inst OUTPUT]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set delay [odb::dbInst_create $block $delay_master "early_delay_$delayed"]
    set after [odb::dbNet_create $block "early_delay_net_$delayed"]
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        $iterm disconnect
        $iterm connect $after
      }
    }
    foreach bterm [$net getBTerms] {
      error "clock tree: [$inst getName] drives a port"
    }
    [signal_iterm $delay INPUT] connect $net
    [signal_iterm $delay OUTPUT] connect $after
    $delay setLocation [lindex $sink 1] [lindex $sink 2]
    $delay setPlacementStatus PLACED
    incr delayed
  }
  detailed_placement
  puts "clock tree: [llength $sinks] receive pin registers from [$port_net getName] through $leaves leaves ($removed tree leaves removed), $delayed output delay cells"
}

# Put a delay cell before the asynchronous resets of the reset
# synchronizers. In the test modes the bypass takes the raw reset port
# straight to these pins, and their removal check, which the function-mode
# constraints of the flow leave out, needs more than the bypass's own delay.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set resets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  foreach pin_name {RESETN SETN} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend resets [[$iterm getNet] getName] $iterm
  }
}
set count 0
dict for {net_name iterms} $resets {
  set delay [odb::dbInst_create $block $delay_master "reset_delay_$count"]
  set delayed [odb::dbNet_create $block "reset_delay_net_$count"]
  [signal_iterm $delay INPUT] connect [$block findNet $net_name]
  [signal_iterm $delay OUTPUT] connect $delayed
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $delayed
  }
  lassign [[lindex $iterms 0] getInst] first
  lassign [$first getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set_dont_touch [get_cells "reset_delay_$count"]
  puts "clock tree: delay cell before [llength $iterms] asynchronous reset pins on $net_name"
  incr count
}
detailed_placement

# Pad the tree's insertion delay up to the clock budget with buffers
# between the clock port and the tree's root. The views step checks the
# routed result against the budget.
if {[info exists ::env(CLOCK_BUDGET_BUFFERS)] && [llength $::env(CLOCK_BUDGET_BUFFERS)] > 0} {
  set port [$block findBTerm $::env(CLOCK_BUDGET_PORT)]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yCenter] / double($dbu)}]]
  set count 0
  foreach cell $::env(CLOCK_BUDGET_BUFFERS) {
    set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -location $location]
    $buffer rename "clock_budget_$count"
    [[$buffer findITerm Y] getNet] rename "clock_budget_net_$count"
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts "clock tree: budget buffer clock_budget_$count ($cell) after port [$port getName]"
    incr count
  }
  detailed_placement
}

# Time ports against the built tree, as sign-off does, then repair setup
# and hold at both corners
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
