# Power grid of the top

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps for the channel cells, M6 across the whole block to
# join the partitions' M5 supply pins, M7 to M9 above. The partitions draw
# 5 to 7 W/mm2 over their own area, so M6 and M7 stand at twice the pitch
# that the channel cells alone would need, and M8 and M9 cover two thirds
# of their layers.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch $::env(SUPPLY_STRAP_PITCH) \
  -offset $::env(SUPPLY_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 4.32

# Make the M8 and M9 straps just under the rules' 2 um limit, 1 um apart,
# which the spacing table asks of wide wires that run side by side
add_pdn_stripe -grid core -layer M8 -width 1.96 -spacing 1.0 -pitch 5.92 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.96 -spacing 1.0 -pitch 5.92 -offset 1.0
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
