# Top static IR drop with distributed partition loads

# Stop with a failure line
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the settings
foreach name {IR_LAYOUT IR_POWER IR_RECORD IR_SOURCES IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set layout_dir $::env(IR_LAYOUT)
set out_dir $::env(IR_OUT)
set loads_mode [expr {[info exists ::env(IR_LOADS)] ? $::env(IR_LOADS) : "distributed"}]
set supply_volts 0.7
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 2.0}]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  fail "neither PLATFORM_DIR nor FLOW_HOME is set"
}
set rules_file $platform_dir/rcx_patterns.rules
set via_rc_file $platform_dir/setRC.tcl
if {$loads_mode ni {distributed centre lumped}} {
  fail "IR_LOADS must be distributed, centre or lumped, not $loads_mode"
}
foreach path [list $layout_dir/router.odb $::env(IR_POWER) $::env(IR_RECORD) $::env(IR_SOURCES) \
                $rules_file $via_rc_file] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $out_dir
puts "ir distributed: layout $layout_dir, partition loads $loads_mode, limit $limit_pct % of $supply_volts V"

# Load the routed top
read_db $layout_dir/router.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
set partition_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {link_port local_port}} {
    lappend partitions $inst
    lappend partition_names [$inst getName]
  }
}
if {[llength $partitions] != 5} {
  fail "expected 5 partition instances, found [llength $partitions]"
}

# Read the partitions' power from their own runs
set partition_mw [dict create]
set suffix [expr {[info exists ::env(IR_RECORD_SUFFIX)] ? $::env(IR_RECORD_SUFFIX) : ""}]
set record [open $::env(IR_RECORD)]
foreach line [split [read $record] \n] {
  lassign [split $line ,] name figure value
  foreach level {link_port local_port} {
    if {$figure eq "power_mw" && $name eq "$level$suffix"} {
      dict set partition_mw $level $value
    }
  }
}
close $record
foreach level {link_port local_port} {
  if {![dict exists $partition_mw $level] || ![string is double -strict [dict get $partition_mw $level]]} {
    fail "no power_mw for $level$suffix in $::env(IR_RECORD)"
  }
  puts "ir distributed: $level$suffix [dict get $partition_mw $level] mW from its own run"
}

# Read the top's instance powers
set power_table [open $::env(IR_POWER)]
set header [split [gets $power_table] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  fail "$::env(IR_POWER) has no instance or total_w column"
}
set cell_power [dict create]
while {[gets $power_table line] >= 0} {
  set fields [split $line \t]
  set value [lindex $fields $power_column]
  if {![string is double -strict $value]} {
    fail "bad power on line: $line"
  }
  dict set cell_power [lindex $fields $name_column] $value
}
close $power_table

# Match the power table to the layout, whose names keep their escapes
set top_cell_w 0.0
set top_cell_powers {}
set unlisted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  if {![dict exists $cell_power $plain_name]} {
    lappend unlisted $name
  } elseif {$name ni $partition_names} {
    set watts [dict get $cell_power $plain_name]
    set top_cell_w [expr {$top_cell_w + $watts}]
    if {$watts > 0.0} {
      lappend top_cell_powers $name $watts
    }
  }
}
if {[llength $unlisted] > 0} {
  fail "[llength $unlisted] instances have no power in $::env(IR_POWER), first [lindex $unlisted 0]"
}
if {[dict size $cell_power] != [llength [$block getInsts]]} {
  fail "$::env(IR_POWER) lists [dict size $cell_power] instances, the layout has [llength [$block getInsts]]"
}
puts [format "ir distributed: top cells %.3f mW over %d instances" [expr {$top_cell_w * 1e3}] [dict size $cell_power]]

# Read the bump feed points
set sources [dict create]
set toml [open $::env(IR_SOURCES)]
set current_net ""
foreach line [split [read $toml] \n] {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net_name]} {
    set current_net $net_name
    dict set sources $current_net {}
  }
  if {$current_net ne ""} {
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]} $line] {
      dict lappend sources $current_net [list $layer $x $y]
    }
    if {[regexp {^\s*\]} $line]} {
      set current_net ""
    }
  }
}
close $toml
foreach net_name {VDD VSS} {
  if {![dict exists $sources $net_name] || [llength [dict get $sources $net_name]] == 0} {
    fail "no sources.$net_name in $::env(IR_SOURCES)"
  }
}

# Set the kit's resistances. Metal takes the extraction rules' value at
# minimum width, because the platform's estimates leave out M8 and M9 and
# are fitted to signal wires. Vias take the platform's values per cut,
# which the rules lack.
set_cmd_units -resistance kOhm -distance um
set layer_ohms [dict create]
set rules [open $rules_file]
while {[gets $rules line] >= 0} {
  if {[regexp {^Metal (\d+) RESOVER 0$} $line -> level]} {
    gets $rules
    gets $rules row
    set layer [$tech findRoutingLayer $level]
    set kohm_per_um [lindex $row 3]
    if {$layer ne "NULL" && $level <= 9 && [string is double -strict $kohm_per_um]} {
      set_layer_rc -layer [$layer getName] -resistance $kohm_per_um
      dict set layer_ohms [$layer getName] [expr {$kohm_per_um * 1e3 * [$layer getWidth] / double($dbu)}]
    }
  }
}
close $rules
set via_rc [open $via_rc_file]
foreach line [split [read $via_rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+([-0-9.eE+]+)} $line -> via kohm]} {
    set_layer_rc -via $via -resistance $kohm
    dict set layer_ohms $via [expr {$kohm * 1e3}]
  }
}
close $via_rc
set resistance_line {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $layer_ohms $layer_name]} {
    fail "no resistance for $layer_name in the platform's files"
  }
  lappend resistance_line "$layer_name [format %.3f [dict get $layer_ohms $layer_name]]"
}
puts "ir distributed: ohm per square or cut: [join $resistance_line {, }]"

# Write the load cells
set load_lef $out_dir/supply_load.lef
set lef [open $load_lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net_name use} {VDD POWER VSS GROUND} {
  set master_name supply_load_[string tolower $net_name]
  puts $lef "MACRO $master_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.288 BY 0.288 ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT 0.084 0.084 0.204 0.204 ;\n    END\n  END $net_name\nEND $master_name"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $load_lef

# Place a load on every M5 to M6 via of each partition
set load_names [dict create]
set load_half [expr {int(0.144 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set master [[ord::get_db] findMaster supply_load_[string tolower $net_name]]
  set via_points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
        lappend via_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach partition $partitions {
    set partition_name [$partition getName]
    set partition_w [expr {[dict get $partition_mw [[$partition getMaster] getName]] * 1e-3}]
    if {$loads_mode eq "lumped"} {
      set_pdnsim_inst_power -inst $partition_name -power $partition_w
      continue
    }
    set outline [$partition getBBox]
    set inside {}
    foreach point $via_points {
      lassign $point x y
      if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
        lappend inside $point
      }
    }

    # Move the loads to the middle of each M5 strap for comparison, which
    # is where a block drawn as one instance was seen to take its current
    if {$loads_mode eq "centre"} {
      if {[$partition getOrient] ne "R0"} {
        fail "$partition_name is not placed R0"
      }
      set inside {}
      foreach mpin [[[$partition getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M5"} {
            lappend inside [list [expr {[$outline xMin] + ([$box xMin] + [$box xMax]) / 2}] \
                              [expr {[$outline yMin] + ([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      }
    }
    if {[llength $inside] == 0} {
      fail "no M5 to M6 via of $net_name inside $partition_name"
    }
    set each_w [expr {$partition_w / [llength $inside]}]
    set index 0
    foreach point $inside {
      lassign $point x y
      set name supply_load_${partition_name}_${net_name}_$index
      set load [odb::dbInst_create $block $master $name]
      $load setLocation [expr {$x - $load_half}] [expr {$y - $load_half}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst $name -power $each_w
      dict set load_names $name $partition_name
      incr index
    }
    set_pdnsim_inst_power -inst $partition_name -power 0.0
    puts [format "ir distributed: %s %s %d loads of %.4f mA" \
            $partition_name $net_name [llength $inside] [expr {$each_w / $supply_volts * 1e3}]]
  }
}

# Give the top's own cells their power
foreach {name watts} $top_cell_powers {
  set_pdnsim_inst_power -inst $name -power $watts
}
set total_w $top_cell_w
foreach partition $partitions {
  set total_w [expr {$total_w + [dict get $partition_mw [[$partition getMaster] getName]] * 1e-3}]
}
puts [format "ir distributed: total %.2f mW" [expr {$total_w * 1e3}]]

# Solve each net from its bumps
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set verdict PASS
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set top_layer_rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend top_layer_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set vsrc_file $out_dir/$net_name.vsrc
  set vsrc [open $vsrc_file w]
  set source_volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  foreach source [dict get $sources $net_name] {
    lassign $source layer x y
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set on_wire 0
    foreach rect $top_layer_rects {
      lassign $rect x0 y0 x1 y1
      if {$x_dbu >= $x0 && $x_dbu <= $x1 && $y_dbu >= $y0 && $y_dbu <= $y1} {
        set on_wire 1
        break
      }
    }
    if {$layer ne "M9" || !$on_wire} {
      fail "source $layer ($x, $y) of $net_name is not on its M9 wires"
    }
    puts $vsrc "$x, $y, 0.1, $source_volts"
  }
  close $vsrc
  puts "ir distributed: $net_name fed at [llength [dict get $sources $net_name]] bump points"

  set voltage_file $out_dir/$net_name.voltage.csv
  set grid_options [list -net $net_name -vsrc $vsrc_file -voltage_file $voltage_file]
  if {[info exists ::env(IR_CURRENT_FILES)] && $::env(IR_CURRENT_FILES) eq "1"} {
    lappend grid_options -enable_em -em_outfile $out_dir/$net_name.current.csv
  }
  with_output_to_variable solver_report {
    analyze_power_grid {*}$grid_options
  }
  puts $solver_report

  # Check the solver's power
  if {![regexp {Total power\s*:\s*([-0-9.eE+]+)} $solver_report -> solver_w]
      || ![regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)} $solver_report -> solver_drop]} {
    fail "no IR report for $net_name"
  }
  if {abs($solver_w - $total_w) > 0.01 * $total_w} {
    fail [format "solver loads %.2f mW on %s, expected %.2f mW" [expr {$solver_w * 1e3}] $net_name [expr {$total_w * 1e3}]]
  }

  # Find the worst drop at partition loads and at top cells
  set worst [dict create partition {0.0 none 0 0} cell {0.0 none 0 0}]
  set voltages [open $voltage_file]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {[dict exists $load_names $inst_name]} {
      set kind partition
    } elseif {$inst_name in $partition_names} {
      if {$loads_mode ne "lumped"} {
        continue
      }
      set kind partition
    } else {
      set kind cell
    }
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $inst_name $x $y]
    }
  }
  close $voltages
  foreach kind {partition cell} {
    lassign [dict get $worst $kind] drop inst_name x y
    puts [format "ir distributed: %s worst at %s %.2f mV (%.3f %%) at %s (%s, %s)" $net_name \
            [expr {$kind eq "cell" ? "top cells" : "partition loads"}] [expr {$drop * 1e3}] \
            [expr {100.0 * $drop / $supply_volts}] $inst_name $x $y]
  }
  set net_pct [expr {100.0 * $solver_drop / $supply_volts}]
  set net_verdict [expr {$net_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$net_verdict eq "FAIL"} {
    set verdict FAIL
  }
  puts [format "ir distributed: %s %s worst %.2f mV (%.3f %%, limit %.1f %%)" \
          $net_name $net_verdict [expr {$solver_drop * 1e3}] $net_pct $limit_pct]
}
if {$verdict eq "FAIL"} {
  puts "FAIL: static IR drop of the top over $limit_pct % ($loads_mode partition loads)"
  exit 1
}
puts "ir distributed: PASS ($loads_mode partition loads)"
exit 0
