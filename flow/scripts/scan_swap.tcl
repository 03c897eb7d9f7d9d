# Scan flop swap

# The scan flop has two more pins than the plain flop, so swapMaster
# refuses it: each flop is rebuilt under its own name instead. SDFH is
# logically a DFFHQN while scan_en is low (both give QN = !D).

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan swap: no scan_en port in [$block getName]"
}
set enable_net [$scan_enable getNet]

# Collect the plain flops first, since the loop below rebuilds instances
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend plain [list $inst $drive $flavour]
  }
}

set swapped 0
foreach item $plain {
  lassign $item inst drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive} in flavour $flavour"
  }

  # Record the connections and place of the plain flop
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  # Rebuild it as a scan flop with the enable joined
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}

# Report the flops left plain
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match SDF* [$master getName]]} {
    incr left
    puts "scan swap: [$inst getName] ([$master getName]) stays off the chains"
  }
}
puts "scan swap: $swapped flops swapped to scan flops, $left left plain"

# Read the constraints again, since the exceptions that named the plain
# flops went with them
source $::env(LAYOUT_SDC_FILE)
