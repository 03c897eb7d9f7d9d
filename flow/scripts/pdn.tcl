# Power grid of a partition

# The top builds its own grid (flow/scripts/router_pdn.tcl), so this script
# refuses to run there rather than give the top a partition's grid.

set block [ord::get_db_block]
set level [$block getName]
if {$level eq "router"} {
  error "pdn.tcl builds a partition's grid; the top takes flow/scripts/router_pdn.tcl as PDN_TCL"
}

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partition grid: rails on M1 and M2, straps on M5 that cross the memories'
# M4 supply bars and stand as the partition's supply pins. A pitch of
# 4.32 um puts two pairs of straps over every 8.4 um wide memory. The
# floorplan keeps signal pins off these tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch $::env(SUPPLY_STRAP_PITCH) \
  -offset $::env(SUPPLY_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the memories' M4 bars to the straps that pass over them
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}
