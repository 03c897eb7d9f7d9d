# Abstract of a partition, one corner a session

# Read only this corner's libraries, so the view cannot take the other
# corner's delays
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(LAYOUT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set routed [string match 6_* $stage]

# Read the constraints without driving cells, which the view would
# otherwise count into every arc. A routed partition is timed with its
# tree, so ports count from the mean arrival as in sign-off.
set ::clock_tree_built $routed
set sdc [expr {[info exists ::env(ABSTRACT_SDC)] ? $::env(ABSTRACT_SDC) : $::env(SDC_FILE)}]
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)
set folder [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$::env(RESULTS_DIR)/abstract"}]
file mkdir $folder
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/$::env(DESIGN_NAME)_$corner.spef
  puts "abstract: wrote $folder/$::env(DESIGN_NAME)_$corner.spef"

  # Time the model on the written extraction. The router's timer keeps
  # its wire estimates after extract_parasitics until the SPEF is read.
  read_spef $folder/$::env(DESIGN_NAME)_$corner.spef
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

set view $folder/$::env(DESIGN_NAME)_$corner.lib
write_timing_model $view
puts "abstract: wrote $view"

# Give the tree builder the registers' mean arrival as each clock pin's
# latency. The model writes the latest sink, a memory clock pin, and a top
# balanced to that clocks the partition's registers early against its own.
# Both clock-tree path tables of a pin take the registers' rising-edge mean
# at each input slew, since the tree builder averages rise and fall.
if {$routed} {
  source $::env(PROJECT_ROOT)/scripts/clock_groups.tcl
  set means {}
  set macro_offsets {}
  foreach clock [all_clocks] {
    set ports [get_ports -quiet [get_property $clock sources]]
    if {[llength $ports] != 1} {
      continue
    }
    if {[llength [all_registers -rise_clock $clock -edge_triggered -clock_pins]] == 0} {
      puts "abstract: [get_name $ports] clocks no register here"
      continue
    }
    set groups [clock_group_arrivals $clock {all ""}]
    lassign [lindex $groups 0] label kind count mean
    if {[llength $groups] > 1} {
      lassign [lindex $groups 1] label other count macro_mean least greatest
      puts [format "abstract: %s %d macro clock pins, mean %.1f ps, min %.1f ps, max %.1f ps" \
        [get_name $ports] $count $macro_mean $least $greatest]
    }
    if {$kind ne "registers"} {
      puts "abstract: [get_name $ports] clocks no register of this level"
      continue
    }
    dict set means [get_name $ports] $mean
    if {[llength $groups] > 1} {
      dict set macro_offsets [get_name $ports] [list [expr {$least - $mean}] [expr {$greatest - $mean}]]
    }
    puts [format "abstract: %s registers' mean arrival %.1f ps at the %s corner" [get_name $ports] $mean $corner]
  }

  # Check the clock budget of this corner
  set budget CLOCK_BUDGET_[string toupper $corner]
  if {[info exists ::env(CLOCK_BUDGET_PORT)] && [info exists ::env($budget)]} {
    lassign $::env($budget) target tolerance offset
    set port $::env(CLOCK_BUDGET_PORT)
    set mean [dict get $means $port]
    if {abs($mean - $target) > $tolerance} {
      error [format "abstract: %s registers' mean arrival %.1f ps is outside the budget %.1f +/- %.1f ps" \
        $port $mean $target $tolerance]
    }
    lassign [dict get $macro_offsets $port] early late
    if {$early < 0 || $late > $offset} {
      error [format "abstract: %s macro clock pins stand %.1f to %.1f ps after the registers' mean, outside 0 to %.1f ps" \
        $port $early $late $offset]
    }
    puts [format "abstract: %s within the clock budget %.1f +/- %.1f ps, macros %.1f to %.1f ps after it (at most %.1f)" \
      $port $target $tolerance $early $late $offset]

    # Hold the mean to the slow corner's, scaled as the budget scales. The
    # top balances its tree at the slow corner only, so a partition that
    # scales apart from the others stands off the top's mean at the fast
    # corner by that much. The slow view, written first, holds its mean.
    if {$corner ne "slow" && [info exists ::env(CLOCK_BUDGET_TRACKING)]} {
      set slow_view $folder/$::env(DESIGN_NAME)_slow.lib
      if {![file exists $slow_view]} {
        error "abstract: the tracking check needs the slow view $slow_view"
      }
      set slow_mean ""
      set in_pin 0
      set in_path 0
      foreach line [split [read [set channel [open $slow_view]]] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
          set in_pin [expr {$name eq $port}]
        } elseif {$in_pin && [regexp {timing_type : min_clock_tree_path;} $line]} {
          set in_path 1
        } elseif {$in_path && [regexp {^\s*values\("([^,"]+)} $line -> first]} {
          set slow_mean $first
          break
        }
      }
      close $channel
      if {$slow_mean eq ""} {
        error "abstract: no clock-tree path of $port in $slow_view"
      }
      set expected [expr {$slow_mean * $target / [lindex $::env(CLOCK_BUDGET_SLOW) 0]}]
      set tracking $::env(CLOCK_BUDGET_TRACKING)
      if {abs($mean - $expected) > $tracking} {
        error [format "abstract: %s registers' mean arrival %.1f ps is %+.1f ps from the slow corner's %.1f ps scaled to %.1f ps, outside +/- %.1f ps" \
          $port $mean [expr {$mean - $expected}] $slow_mean $expected $tracking]
      }
      puts [format "abstract: %s mean %.1f ps tracks the slow corner's %.1f ps scaled to %.1f ps within %.1f ps (at most %.1f)" \
        $port $mean $slow_mean $expected [expr {abs($mean - $expected)}] $tracking]
    }
  }

  set text [split [read [set channel [open $view]]] "\n"]
  close $channel

  # Find each clock pin's tree-path tables and their rise rows
  set pin ""
  set group ""
  set tables {}
  foreach line $text {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> bound]} {
      set group $bound
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> edge]} {
      set table $edge
    } elseif {$group ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> row]} {
      if {[dict exists $means $pin] && $table eq "cell_rise"} {
        dict set tables $pin $group [split $row ,]
      }
      if {$table eq "cell_fall"} {
        set group ""
      }
    }
  }

  # Move each table so that zero slew gives the mean
  set rows {}
  dict for {pin mean} $means {
    foreach bound {min max} {
      if {![dict exists $tables $pin $bound]} {
        error "abstract: no $bound clock-tree path for $pin in $view"
      }
      set old [dict get $tables $pin $bound]
      set shift [expr {$mean - [lindex $old 0]}]
      dict set rows $pin $bound [join [lmap value $old {format %.2f [expr {$value + $shift}]}] ,]
      puts [format "abstract: %s %s clock-tree path %.2f ps moved by %+.2f ps" $pin $bound [lindex $old 0] $shift]
    }
  }

  # Write the moved rows into both edges' tables
  set pin ""
  set group ""
  set output {}
  set replaced 0
  foreach line $text {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> bound]} {
      set group $bound
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> edge]} {
      set table $edge
    } elseif {$group ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      if {[dict exists $rows $pin $group]} {
        set line "${indent}values(\"[dict get $rows $pin $group]\");"
        incr replaced
      }
      if {$table eq "cell_fall"} {
        set group ""
      }
    }
    lappend output $line
  }
  if {$replaced != 4 * [dict size $means]} {
    error "abstract: replaced $replaced clock-tree path tables for [dict size $means] clock pins"
  }
  set channel [open $view w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "abstract: $replaced clock-tree path tables give the registers' mean arrival"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
  puts "abstract: wrote $folder/$::env(DESIGN_NAME).lef"
}
