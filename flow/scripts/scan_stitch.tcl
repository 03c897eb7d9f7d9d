# Scan chain stitching

# Runs after the first global placement, so the chains follow the placed
# flops. Each clock domain has one chain, numbered as the scan ports:
# link_port chain 0 on core_clk and 1 on rx_clk, local_port chain 0,
# and the top's own flops on chain 9 (chains 0 to 8 pass through the
# partitions in the netlist).

set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# The flow sources hooks inside a procedure, so the procedures below
# reach the block through the global namespace
set ::layout_block $block

set chain_ports [dict create \
  link_port {core_clk 0 rx_clk 1} \
  local_port {core_clk 0} \
  router {core_clk 9}]
if {![dict exists $chain_ports $level]} {
  error "scan stitch: no chains are defined for $level"
}
set chain_of [dict get $chain_ports $level]

# Height of the bands that the chain snakes through
set band [expr {round(5.4 * $dbu)}]

proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Follow a net back through buffers, inverters and clock gates to a port
# or a driving instance; return {port NAME}, {inst INST} or {none}
proc trace_source {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![is_buffer $inst]} {
      return [list inst $inst]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
  }
  return none
}

proc clock_domain {inst} {
  set source [trace_source [[$inst findITerm CLK] getNet]]
  if {[lindex $source 0] eq "port"} {
    return [lindex $source 1]
  }
  return ""
}

# A first synchronizer stage takes its data from a flop of another clock
proc is_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [trace_source $net]
  if {[lindex $source 0] ne "inst"} {
    return 0
  }
  set driver [lindex $source 1]
  if {[$driver findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {[clock_domain $driver] ne $domain}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::layout_block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the cells that drove a port before it was taken over, back to
# the tie cell, as long as they drive nothing else
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
      return
    }
    set inst [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      return
    }
  }
}

proc port_y {name} {
  set bterm [$::layout_block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    return [[$bpin getBBox] yCenter]
  }
  error "scan stitch: port $name is not placed"
}

# Collect the scan flops of each domain
set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {![dict exists $chain_of $domain]} {
    error "scan stitch: [$inst getName] is clocked from '$domain', which has no chain"
  }
  dict lappend members $domain $inst
}

set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

dict for {domain index} $chain_of {
  if {![dict exists $members $domain]} {
    error "scan stitch: no scan flops on $domain for chain $index"
  }
  set flops [dict get $members $domain]

  # Order the flops in bands, alternating direction, from the scan input's side
  set downward [expr {[port_y "scan_in\[$index\]"] > $middle}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$downward} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }

  # Put the receive pin registers, which the layout clocks early, at the
  # end of their chain, so that shift never passes from them to a later
  # clocked flop and needs no hold delay there
  if {[info exists ::env(EARLY_CLOCK_SINKS)]} {
    set late {}
    set early {}
    foreach inst $order {
      set is_early 0
      foreach pattern $::env(EARLY_CLOCK_SINKS) {
        if {[string match $pattern [$inst getName]]} {
          set is_early 1
        }
      }
      if {$is_early} {
        lappend early $inst
      } else {
        lappend late $inst
      }
    }
    set order [concat $late $early]
  }

  # Move the last flop that is no synchronizer stage to the end of the chain
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [is_first_stage [lindex $order $last] $domain]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan stitch: chain $index has only synchronizer stages"
  }
  if {$last != [llength $order] - 1} {
    set tail [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $tail]]
  }

  # Join scan input, flops and scan output
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # Rename the old port net, which synthesis may have kept as a tie net for other loads, so that
  # a netlist written from the layout has one driver on the port's name
  if {$old ne "NULL"} {
    if {[$old getName] eq [$scan_out getName]} {
      $old rename "scan_out_tie_$index"
    }
    remove_dead_drivers $old
  }
  puts "scan stitch: chain $index on $domain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
