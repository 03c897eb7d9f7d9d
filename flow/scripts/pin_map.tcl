# Pin map of a layout

read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write each port's layer and the centre of its shape in microns
set map [open $::env(PIN_MAP) w]
puts $map "pin,layer,x,y"
set count 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      puts $map [format "%s,%s,%.3f,%.3f" [$bterm getName] [[$box getTechLayer] getName] $x $y]
      incr count
    }
  }
}
close $map
puts "pin map: wrote $count pin shapes to $::env(PIN_MAP)"
