# Power grid

set block [ord::get_db_block]
set level [$block getName]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level ne "router"} {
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
} else {
  # Top grid: rails and M5 straps for the channel cells, M6 across the
  # whole block to join the partitions' M5 supply pins, M7 to M9 above.
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch $::env(SUPPLY_STRAP_PITCH) \
    -offset $::env(SUPPLY_STRAP_OFFSET)
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 17.28 -offset 4.32
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.16 -pitch 43.2 -offset 8.64
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.16 -pitch 43.2 -offset 8.64
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Space the cuts between M6 and M7, and between M8 and M9, which pdngen
  # otherwise puts closer than the via spacing rules allow
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Join each partition's M5 supply straps from M6
  define_pdn_grid -name partitions -macro -cells {link_port local_port} -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M5 M6}
}
