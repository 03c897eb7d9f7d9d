# Clock arrival of register groups

# Return the rising-edge arrival at a clock pin, midway between early and
# late, as the port budgets count it
proc clock_pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Sort the clock's register and macro clock pins into groups by instance
# path and give each group's count, mean, least and greatest arrival. A
# group is a name and a path prefix; the first prefix that matches wins, and
# an empty prefix takes the rest.
proc clock_group_arrivals {clock groups} {
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    error "no register is clocked by $clock"
  }
  set times [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match *_ASAP7_* $cell] ? "registers" : "macros"}]
    set group ""
    foreach {label prefix} $groups {
      if {$prefix eq "" || [string match "$prefix/*" $name]} {
        set group $label
        break
      }
    }
    if {$group eq ""} {
      error "$name falls in no group"
    }
    dict lappend times [list $group $kind] [clock_pin_arrival $pin]
  }

  set rows {}
  foreach {label prefix} $groups {
    foreach kind {registers macros} {
      if {![dict exists $times [list $label $kind]]} {
        continue
      }
      set values [dict get $times [list $label $kind]]
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      lappend rows [list $label $kind [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $rows
}

# Print the groups, one line each
proc report_clock_groups {clock groups {channel stdout}} {
  foreach row [clock_group_arrivals $clock $groups] {
    lassign $row label kind count mean least greatest
    puts $channel [format "clock arrival: %s %-10s %-9s %5d  mean %6.1f  min %6.1f  max %6.1f" \
      $clock $label $kind $count $mean $least $greatest]
  }
}
