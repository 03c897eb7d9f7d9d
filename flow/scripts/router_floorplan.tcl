# Floorplan of the top: notch pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the notch's inner corner
set notch_x 0
set notch_y 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point px py
  if {$px > 0 && $px < [$die xMax] && $py > 0 && $py < [$die yMax]} {
    set notch_x $px
    set notch_y $py
  }
}
if {$notch_x == 0} {
  error "notch pins: the die of [$block getName] has no notch"
}

# Keep the ports on the notch's edges 0.12 um inside the die. The router
# takes the notch as an obstruction, and a pin on its edge breaks the
# end-of-line spacing to it. The pins on the notch's west edge stood
# outside the die.
set clearance [expr {round(0.12 * $dbu)}]
set targets {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] == $notch_y && [$box xMin] >= $notch_x} {
        set y [expr {$notch_y + $clearance + $height / 2}]
      } elseif {[$box xMin] >= $notch_x && [$box yMax] <= $notch_y} {
        set x [expr {$notch_x - $clearance - $width / 2}]
      } else {
        continue
      }
      lappend targets [list [$bterm getName] [[$box getTechLayer] getName] $x $y $width $height]
      $bpin setPlacementStatus PLACED
    }
  }
}
foreach target $targets {
  lassign $target name layer x y width height
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
puts "junction: [llength $targets] ports on the notch's edges moved inside the die"
