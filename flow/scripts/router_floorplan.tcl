# Floorplan of the top: junction and notch pins

# Stand the local port against the north margin, so that the band between
# it and the link row takes all the height that the die adds over the
# partitions. The crossbar junction needs about 39 um: at 11.88 um its
# wires overflowed global routing by 24,836 tracks and detailed routing by
# over 100,000 markers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin 3.24
set corner_reach 30.0

set local NULL
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[$inst findITerm rx_clk] eq "NULL"} {
    set local $inst
  } else {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
if {$local eq "NULL"} {
  error "junction: no local port in [$block getName]"
}

# Move the local port up, keeping its x
set die [$block getDieArea]
set local_height [[$local getMaster] getHeight]
lassign [$local getLocation] local_x old_y
set local_y [expr {[$die yMax] - round($margin * $dbu) - $local_height}]
$local setPlacementStatus PLACED
$local setLocation $local_x $local_y
$local setPlacementStatus FIRM
puts [format "junction: u_local from y %.2f to %.2f, junction %.2f um high" \
  [expr {$old_y / double($dbu)}] [expr {$local_y / double($dbu)}] [expr {($local_y - $row_top) / double($dbu)}]]

# Move the soft blockages beside the local port and over the notch with it
set notch_x 0
set notch_y 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point px py
  if {$px > 0 && $px < [$die xMax] && $py > 0 && $py < [$die yMax]} {
    set notch_x $px
    set notch_y $py
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
set local_right [expr {$local_x + [[$local getMaster] getWidth]}]
foreach area [list \
  [list 0 $local_y $local_x [$die yMax]] \
  [list $local_right $local_y [$die xMax] [$die yMax]] \
  [list [expr {$notch_x + round($corner_reach * $dbu)}] $notch_y [$die xMax] $local_y]] {
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setSoft
}
puts "junction: soft blockages moved with the local port"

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
