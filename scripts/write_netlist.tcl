# Netlist of a placed or routed level

# Read the kit's technology and cells, the memories, then the layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
    read_lef $platform/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Write the logic without supplies or physical cells
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances from $::env(LAYOUT_DEF)"
write_verilog $::env(NETLIST_OUT)
