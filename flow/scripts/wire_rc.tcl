# Layer and wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree runs. The platform's clock
# estimate is about 51 ohm/um, more than twice what M5 has.
set_wire_rc -clock -layer M5

# Give the top's supply layers a resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate the top's signal wires on M6 and M7, which carry the crossbar
# buses over the partitions; the channels' short wires come out slightly
# optimistic. Global routing must keep the long nets on these layers.
if {[[ord::get_db_block] getName] eq "router"} {
  set_wire_rc -signal -layers {M6 M7}
}
