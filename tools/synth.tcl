# Synthesis of one level with gatesyn

# Take the level, its source list, constraints and output folder
lassign $argv level sources sdc out
set parameters [lrange $argv 4 end]
file mkdir $out

# Read the slow standard cells, all three threshold flavours, then the macros
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123} {
        read_liberty $::env(LIB_DIR)/asap7sc7p5t_[subst $group].lib
    }
}
foreach macro $::env(MACRO_LIBS) {
    read_liberty $macro
}

# Keep out clock gates, scan flops, latches and the cells that the layout flow bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DHL* DLL*}

# Keep out flops without a scan twin, so that layout can swap every flop
set_dont_use {DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Read the sources
set files {}
foreach line [split [string trim [read [open $sources]]] "\n"] {
    lappend files [string trim $line]
}
set options [list -top $level]
foreach block $::env(BLACKBOXES) {
    lappend options -blackbox $block
}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$files

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Rebuild the CRC and SEC-DED networks, written bit by bit, as balanced trees
set_design_rules -rebuild {parities chains}

link_design $level
read_sdc -read_dir /opt/signoff $sdc

# Build
set_thread_count 4
synthesize -effort high -stages $out/stages

# Report
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_estimate -path_count 4 > $out/estimate.txt

write_netlist $out/$level.v
