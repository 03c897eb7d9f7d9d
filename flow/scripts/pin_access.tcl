# Memory pin access

# Keep M5 off the memories' pin edges, so that every pin is reached along
# M4 from its channel. A via from M5 onto a pin leaves its M4 landing
# 0.013 um from the supply bar that starts 0.048 um inside the edge, and
# the router's minimum-area patch on that landing runs onto the bar.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer M5]
set reach [expr {round(0.030 * $dbu)}]
set pin_width [expr {round(0.024 * $dbu)}]

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[$box xMax] - $pin_width}]
  } else {
    set edge [$box xMin]
  }
  set x1 [expr {$edge - $reach}]
  set x2 [expr {$edge + $pin_width + $reach}]

  # Check that no supply strap crosses the strip
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"
            && [$sbox xMax] > $x1 && [$sbox xMin] < $x2
            && [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
          error "pin access: a supply strap crosses the pin edge of [$inst getName]"
        }
      }
    }
  }

  odb::dbObstruction_create $block $layer $x1 [$box yMin] $x2 [$box yMax]
  incr count
}
puts "pin access: M5 kept off the pin edges of $count memories"
