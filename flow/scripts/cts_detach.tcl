# Memory clock pins off the tree

# Take the memories' clock pins off their clock nets while the tree is
# built. The tree builder would put them on a tree of their own, clocked
# well ahead of the registers, which costs hold buffers on every memory
# input. The step after the tree hangs them on the register tree again.
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin name]]
    set net [$iterm getNet]
    lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: took [llength $::detached_clock_pins] memory clock pins off their nets"
