# Floorplan of the partitions and the top

# The flow sources this file twice: after the outline is made, to place
# macros and pins, and again as its tap step, once the macros are fixed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow sources hooks inside a procedure, so the procedures below
# reach these through the global namespace
set ::layout_block $block
set ::layout_dbu $dbu
set level [$block getName]

proc microns {value} {
  return [expr {double($value) / $::layout_dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::layout_dbu)}]
}

# Snap a coordinate down to a pitch in microns
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc macro_instances {} {
  set macros {}
  foreach inst [$::layout_block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  return $macros
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# Sort a memory macro by its ports: the slot table has one port, and the
# two-port buffers differ in address width
proc memory_kind {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm we_in] ne "NULL"} {
    return table
  }
  if {[$master findMTerm {waddr_in[6]}] ne "NULL"} {
    return buffer
  }
  return ejection
}

# Follow an instance's outputs through logic and up to two register stages,
# and return the bit indexes of the ports named base that they reach
proc reached_bits {inst base} {
  set seen [dict create [$inst getName] 1]
  set frontier [list $inst]
  set bits {}
  for {set stage 0} {$stage <= 2 && $bits eq {}} {incr stage} {
    set next {}
    while {[llength $frontier] > 0} {
      set current [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm isSpecial]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          if {[regexp "^${base}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
            lappend bits $bit
          }
        }
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {[$sink getIoType] ne "INPUT" || [dict exists $seen [$sink_inst getName]]} {
            continue
          }
          dict set seen [$sink_inst getName] 1
          if {[is_register $sink_inst]} {
            lappend next $sink_inst
          } else {
            lappend frontier $sink_inst
          }
        }
      }
    }
    set frontier $next
  }
  return $bits
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 1e9
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Order macros by the mean bit of the port bus that their read data reaches
proc order_by_bus {macros base} {
  set keyed {}
  foreach inst $macros {
    set position [mean [reached_bits $inst $base]]
    puts "floorplan: [$inst getName] reaches $base at mean bit [format %.1f $position]"
    lappend keyed [list $position $inst]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Macro places of a base floorplan, where the layout must keep them
set ::layout_base_places [dict create]
if {[info exists ::env(BASE_FLOORPLAN_DEF)] && $::env(BASE_FLOORPLAN_DEF) ne ""} {
  set file [open $::env(BASE_FLOORPLAN_DEF)]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> base_dbu
  set orientations {N R0 FN MY S R180 FS MX W R90 E R270 FW MXR90 FE MYR90}
  set section [lindex [regexp -inline {COMPONENTS.*?END COMPONENTS} $text] 0]
  foreach statement [split $section ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+(FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> name - x y orient]} {
      dict set ::layout_base_places $name [list [expr {$x / double($base_dbu)}] [expr {$y / double($base_dbu)}] \
        [dict get $orientations $orient]]
    }
  }
  if {[dict size $::layout_base_places] == 0} {
    error "floorplan: no fixed macro in $::env(BASE_FLOORPLAN_DEF)"
  }
  puts "floorplan: [dict size $::layout_base_places] fixed cell places from $::env(BASE_FLOORPLAN_DEF)"
}

# Fix a macro, at the base floorplan's place where there is one
proc place_fixed {inst x y orientation} {
  if {[dict size $::layout_base_places] > 0} {
    if {![dict exists $::layout_base_places [$inst getName]]} {
      error "floorplan: [$inst getName] has no place in the base floorplan"
    }
    lassign [dict get $::layout_base_places [$inst getName]] x y orientation
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at ([format %.3f $x], [format %.3f $y]) $orientation"
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::layout_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Tell whether an M5 track at x lies on a partition's supply strap pair,
# which stops short of the edge and would block the pin's wire
proc on_strap {x} {
  if {$::layout_strap_pitch == 0} {
    return 0
  }
  set offset [expr {fmod($x - $::layout_strap_origin, $::layout_strap_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::layout_strap_pitch}]
  }
  return [expr {$offset < 0.44 || $offset > $::layout_strap_pitch - 0.1}]
}

# Tell whether an M5 track at x lies over a channel between macros that
# stand on this edge
set ::layout_channels {}
proc in_channel {edge x} {
  foreach channel $::layout_channels {
    lassign $channel channel_edge from to
    if {$channel_edge eq $edge && $x > $from && $x < $to} {
      return 1
    }
  }
  return 0
}

# Place a port on M5 at the top or bottom edge, centred on a track
proc edge_pin {name edge x} {
  if {$edge eq "top"} {
    set y [expr {$::layout_die_uy - 0.1}]
  } else {
    set y 0.1
  }
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.2}
}

# Spread a group of ports over one stretch of an edge in bit order, on
# free M5 tracks
proc pin_group {edge from to patterns} {
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    error "floorplan: no port matches $patterns"
  }
  set tracks {}
  set k [expr {int(ceil(($from - 0.012) / 0.048))}]
  for {set x [expr {0.012 + $k * 0.048}]} {$x <= $to} {set x [expr {$x + 0.048}]} {
    if {![on_strap $x] && ![in_channel $edge $x]} {
      lappend tracks $x
    }
  }
  set count [llength $names]
  if {[llength $tracks] < $count} {
    error "floorplan: $count ports ($patterns) need more than the [llength $tracks] free tracks of $edge $from-$to"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach name $names {
    edge_pin $name $edge [lindex $tracks [expr {int($index * $step + $step / 2.0)}]]
    incr index
  }
  puts "floorplan: $count ports ($patterns) on the $edge edge from [format %.2f $from] to [format %.2f $to] um"
}

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set die [$block getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set ::layout_die_uy $die_uy

# The partitions' M5 supply straps, which signal pins keep clear of
set ::layout_strap_pitch 0
if {$level ne "router"} {
  set ::layout_strap_pitch $::env(SUPPLY_STRAP_PITCH)
  set ::layout_strap_origin [expr {$core_lx + $::env(SUPPLY_STRAP_OFFSET)}]
}

# Keep-out around each macro, as rows cut away from it
set halo_x 1.08
set halo_y 1.08

set macros [macro_instances]
set placed 1
foreach inst $macros {
  if {![$inst isFixed]} {
    set placed 0
  }
}

if {$placed && [llength $macros] > 0} {
  # Cut rows around the macros and insert taps
  tapcell -distance 24 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y
  return
}

# Link port: flit buffer in two columns against the west and east edges,
# slot table at the north end of the east column. The macros' pins are
# all on their west edge, so the west column is mirrored to face the logic.
if {$level eq "link_port"} {
  set buffers {}
  set tables {}
  foreach inst $macros {
    if {[memory_kind $inst] eq "table"} {
      lappend tables $inst
    } else {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 5 || [llength $tables] != 1} {
    error "floorplan: expected five buffer macros and one slot table in $level"
  }

  # Give the west column the low words, which feed the west end of the crossbar bus
  set buffers [order_by_bus $buffers xb_out_flit]
  set gap 0.54

  # Stand the columns 4.32 um below the north core edge. The macros block
  # every horizontal layer, so the wires of the north pins over a column
  # would otherwise detour round its far end; the band above the columns
  # gives them horizontal tracks to the logic and rows for the port buffers.
  set top_band 4.32
  set y [expr {$core_uy - $top_band}]
  foreach inst [lrange $buffers 0 2] {
    set height [microns [[$inst getMaster] getHeight]]
    set y [snap [expr {$y - $height}] 0.048]
    place_fixed $inst $core_lx $y MY
    set y [expr {$y - $gap}]
  }

  set y [expr {$core_uy - $top_band}]
  foreach inst [concat $tables [lreverse [lrange $buffers 3 4]]] {
    set master [$inst getMaster]
    set height [microns [$master getHeight]]
    set width [microns [$master getWidth]]
    set y [snap [expr {$y - $height}] 0.048]
    place_fixed $inst [snap [expr {$core_ux - $width}] 0.048] $y R0
    set y [expr {$y - $gap}]
  }

  # Link pins on the south edge, receive to the west and transmit to the east
  set middle [expr {$die_ux / 2.0}]
  pin_group bottom 0.5 [expr {$middle - 0.5}] {rx_clk rx_rst_n rx_valid rx_frame rx_flit*}
  pin_group bottom [expr {$middle + 0.5}] [expr {$die_ux - 0.5}] {tx_valid tx_frame tx_flit*}

  # Crossbar, schedule, configuration, status and test pins on the north edge
  set third [expr {$die_ux / 3.0}]
  pin_group top 0.5 [expr {$third + 4.0}] {xb_out_*}
  pin_group top [expr {$third + 4.5}] [expr {2 * $third - 4.5}] \
    {core_clk core_rst_n sched_* cfg_* stat_* scan_* test_mode}
  pin_group top [expr {2 * $third - 4.0}] [expr {$die_ux - 0.5}] {xb_in_*}
}

# Local port: eleven macros in a row along the south edge, in pairs that
# face each other across a channel, so that every macro's pins face logic.
# The flit buffer and slot table take the west part, the ejection buffer
# the east part; the last ejection macro stands alone against the east edge.
if {$level eq "local_port"} {
  set buffers {}
  set tables {}
  set ejection {}
  foreach inst $macros {
    switch [memory_kind $inst] {
      table {lappend tables $inst}
      buffer {lappend buffers $inst}
      ejection {lappend ejection $inst}
    }
  }
  if {[llength $buffers] != 5 || [llength $tables] != 1 || [llength $ejection] != 5} {
    error "floorplan: expected five buffer, five ejection and one table macro in $level"
  }
  set row [concat [order_by_bus $buffers xb_out_flit] $tables [order_by_bus $ejection ej_data]]

  # Share the free width of the row out among the six channels
  set used 0.0
  foreach inst $row {
    set used [expr {$used + [microns [[$inst getMaster] getWidth]]}]
  }
  set channel [snap [expr {($core_ux - $core_lx - $used) / 6.0}] 0.048]
  if {$channel < 4.0} {
    error "floorplan: the row of macros leaves channels of only $channel um"
  }

  # Stand the row just under 0.5 um above the south core edge, on the M4
  # track grid that the macros' M4 pins need for their access points. The
  # strip below gives the lowest pins of each channel, beside the macros'
  # supply bars, room for their wires.
  set y [snap [expr {$core_ly + 0.5}] 0.048]
  # Widen the three channels of the flit buffer and slot table by 1 um,
  # taken from the last channel, which has macro pins on one side only.
  # The flit buffer's read and write buses leave their channels more
  # crowded than the ejection buffer's.
  set widen [list 1.0 1.0 1.0 0.0 0.0]
  set pair 0
  set x $core_lx
  foreach {first second} [lrange $row 0 9] {
    # Put the mirrored macro's pin edge where an M3 and an M5 track both
    # cross its pins, as the unmirrored one's left edge is on the 0.048 grid
    set width [microns [[$first getMaster] getWidth]]
    set x [expr {round(([snap_up [expr {$x + $width - 0.024}] 0.144] + 0.024 - $width) * 1000) / 1000.0}]
    place_fixed $first $x $y MY
    set x [snap_up [expr {$x + $width + $channel + [lindex $widen $pair]}] 0.048]
    incr pair
    place_fixed $second $x $y R0
    set x [snap_up [expr {$x + [microns [[$second getMaster] getWidth]]}] 0.048]
  }
  set last [lindex $row 10]
  place_fixed $last [snap [expr {$core_ux - [microns [[$last getMaster] getWidth]]}] 0.048] $y R0

  # Keep the south pins over the macros, whose M5 is free, and off the
  # channels and the macros' pin edges. Every wire that leaves a channel's
  # macro pins climbs out on the M3 and M5 tracks there, which a pin wire
  # over them would take.
  set edges {}
  foreach inst $row {
    set box [$inst getBBox]
    lappend edges [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set edges [lsort -real -index 0 $edges]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    lassign [lindex $edges [expr {$index - 1}]] - left left_top
    lassign [lindex $edges $index] right - right_top
    lappend ::layout_channels [list bottom [expr {$left - 1.0}] [expr {$right + 1.0}]]

    # Keep placement out of the channel beside the macros, so that the
    # south pins' port buffers stand north of the row and their wires run
    # up over the macros, not through the channel. The blockage leaves the
    # taps at the row ends beside the keep-out clear.
    set top [expr {min($left_top, $right_top)}]
    set inset [expr {$halo_x + 0.3}]
    odb::dbBlockage_create $block [to_dbu [expr {$left + $inset}]] [$core yMin] \
      [to_dbu [expr {$right - $inset}]] [to_dbu $top]
  }

  # Fabric pins on the north edge: injection over the flit buffer,
  # ejection over the ejection buffer
  set middle [expr {$die_ux / 2.0}]
  pin_group top 0.5 [expr {$middle - 0.5}] {inj_*}
  pin_group top [expr {$middle + 0.5}] [expr {$die_ux - 0.5}] {ej_*}

  # Crossbar and control pins along the south edge, on M5, which passes
  # over the macros
  set third [expr {$die_ux / 3.0}]
  pin_group bottom 0.5 [expr {$third + 4.0}] {xb_out_*}
  pin_group bottom [expr {$third + 4.5}] [expr {2 * $third - 4.5}] \
    {core_clk core_rst_n sched_* cfg_* stat_* scan_* test_mode}
  pin_group bottom [expr {2 * $third - 4.0}] [expr {$die_ux - 0.5}] {xb_in_*}
}

# Top: the link row on the south edge west of the notch, the local port
# in the northeast corner over the notch, one channel above link 3. Each
# link is found by the receive clock port that drives it, so link N
# stands over the pins of link N.
if {$level eq "router"} {
  set links {}
  set locals {}
  foreach inst $macros {
    set clock [$inst findITerm rx_clk]
    if {$clock eq "NULL"} {
      lappend locals $inst
      continue
    }
    set bterms [[$clock getNet] getBTerms]
    if {[llength $bterms] != 1 || ![regexp {^lnk(\d)_rx_clk$} [[lindex $bterms 0] getName] -> number]} {
      error "floorplan: [$inst getName] is not driven by a link receive clock port"
    }
    lappend links [list $number $inst]
  }
  if {[llength $links] != 4 || [llength $locals] != 1} {
    error "floorplan: expected four link ports and one local port in $level"
  }
  set links [lsort -integer -index 0 $links]
  set local [lindex $locals 0]

  # Find the notch's inner corner in the die outline
  set notch_x {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point px py
    set px [microns $px]
    set py [microns $py]
    if {$px > 0 && $px < $die_ux && $py > 0 && $py < $die_uy} {
      set notch_x $px
      set notch_y $py
    }
  }
  if {$notch_x eq {}} {
    error "floorplan: the die outline of $level has no notch"
  }

  # Channel widths that keep partition pins on the tracks of the top, and
  # the margin that holds the port buffers of the link and fabric pins.
  # Every partition stands on the top's 4.32 um supply strap pitch, so the
  # top's M5 straps continue each partition's own straps through the
  # margins, on the tracks that the partition pins keep off.
  set channel_x 8.64
  set channel_y 11.88
  set margin 3.24
  set strap_step $::env(SUPPLY_STRAP_PITCH)

  set link_master [[lindex $links 0 1] getMaster]
  set link_width [microns [$link_master getWidth]]
  set link_height [microns [$link_master getHeight]]
  set local_width [microns [[$local getMaster] getWidth]]
  set local_height [microns [[$local getMaster] getHeight]]

  # Stand link 3 within a channel of the notch and the others to its west
  set row_width [expr {4 * $link_width + 3 * $channel_x}]
  set x [expr {floor(($notch_x - $channel_x - $row_width) / $strap_step + 1e-6) * $strap_step}]
  if {$x < $margin} {
    error "floorplan: the link row does not fit west of the notch at $notch_x um"
  }
  set row_start $x
  foreach item $links {
    lassign $item number inst
    place_fixed $inst $x $margin R0
    set link_x($number) $x
    set x [expr {$x + $link_width + $channel_x}]
  }
  set row_end [expr {$x - $channel_x}]

  # Stand the local port against the north and east margins. The crossbar
  # then has the open area north of the link row, where every link port's
  # crossbar pins face it directly, and the local port's buses reach it
  # over the notch.
  set local_x [expr {floor(($die_ux - $margin - $local_width) / $strap_step + 1e-6) * $strap_step}]
  set local_y [expr {$margin + $link_height + $channel_y}]
  place_fixed $local $local_x $local_y R0
  if {$local_y + $local_height > $die_uy - $margin + 0.001} {
    error "floorplan: the local port overruns the north margin by [expr {$local_y + $local_height - $die_uy + $margin}] um"
  }
  if {$local_x >= $row_end - 1.0} {
    error "floorplan: the local port at x $local_x um does not face link 3"
  }
  puts [format "floorplan: local port at (%.3f, %.3f), facing link 3 over %.3f um" \
    $local_x $local_y [expr {$row_end - $local_x}]]

  # Link pins straight below each link port and fabric pins straight
  # above the local port, each at the x of the partition pin that it feeds
  set aligned 0
  foreach item [concat $links [list [list local $local]]] {
    set inst [lindex $item 1]
    lassign [$inst getLocation] origin_x origin_y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        continue
      }
      set bterm [lindex [$net getBTerms] 0]
      if {![regexp {^(lnk\d_|inj_|ej_)} [$bterm getName]]} {
        continue
      }
      set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
      set x [microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
      set edge [expr {[string match lnk* [$bterm getName]] ? "bottom" : "top"}]
      edge_pin [$bterm getName] $edge $x
      incr aligned
    }
  }
  puts "floorplan: $aligned link and fabric ports aligned with their partition pins"

  # Scan ports of each link port's chains on the north edge, above the
  # link port's scan pins, on the nearest M5 track clear of the top's
  # straps. On the notch's west edge the receive chains' inputs ran 300 um
  # to link 0, too far for their functional-mode budget.
  set strap_pitch $::env(SUPPLY_STRAP_PITCH)
  set strap_origin [expr {$core_lx + $::env(SUPPLY_STRAP_OFFSET)}]
  set north_scan {}
  set used_tracks [dict create]
  foreach item $links {
    set inst [lindex $item 1]
    lassign [$inst getLocation] origin_x origin_y
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        continue
      }
      set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
      set x [microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
      set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
      for {set step 1} {1} {incr step} {
        set offset [expr {fmod($track - $strap_origin, $strap_pitch)}]
        set key [format %.3f $track]
        if {$offset >= 0.44 && $offset <= $strap_pitch - 0.1 && ![dict exists $used_tracks $key]} {
          break
        }
        set track [expr {$track + ($step % 2 ? $step : -$step) * 0.048}]
      }
      dict set used_tracks [format %.3f $track] 1
      set name [[lindex [$net getBTerms] 0] getName]
      edge_pin $name top $track
      lappend north_scan $name
    }
  }
  puts "floorplan: [llength $north_scan] link port scan ports on the north edge"

  # Clock, reset and status on the notch's north edge, the remaining test
  # ports on its west edge. The pin placer leaves a notch's edges out, so these pins are set
  # one by one on the tracks, spread evenly over the notch's inside corner.
  set corner_reach 30.0
  set names [ports_matching {core_clk core_rst_n stat_*}]
  set step [expr {$corner_reach / ([llength $names] + 1)}]
  set x $notch_x
  foreach name $names {
    set x [expr {$x + $step}]
    set track [expr {[snap [expr {$x - 0.012}] 0.048] + 0.012}]
    place_pin -pin_name $name -layer M5 -location [list $track [expr {$notch_y + 0.1}]] -pin_size {0.024 0.2}
  }
  puts "floorplan: [llength $names] clock, reset and status ports on the notch's north edge"

  set names [lmap name [ports_matching {scan_* test_mode}] {
    expr {$name in $north_scan ? [continue] : $name}
  }]
  set step [expr {$notch_y / ([llength $names] + 1)}]
  set y 0.0
  foreach name $names {
    set y [expr {$y + $step}]
    set track [expr {[snap [expr {$y - 0.012}] 0.048] + 0.012}]
    place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x + 0.1}] $track] -pin_size {0.2 0.024}
  }
  puts "floorplan: [llength $names] test ports on the notch's west edge"
}

# Every port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no place in the floorplan"
  }
}

# Fix the pins, so that the placement steps keep them where they are
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
clear_io_pin_constraints
