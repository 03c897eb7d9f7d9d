# Abstract of a partition, one corner a session

# Read only this corner's libraries, so the view cannot take the other
# corner's delays
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(LAYOUT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set routed [string match 6_* $stage]

# Read the constraints without driving cells, which the view would
# otherwise count into every arc. A routed partition is timed with its
# tree, so ports count from the mean arrival as in sign-off.
set ::clock_tree_built $routed
set sdc [expr {[info exists ::env(ABSTRACT_SDC)] ? $::env(ABSTRACT_SDC) : $::env(SDC_FILE)}]
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)
set folder [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$::env(RESULTS_DIR)/abstract"}]
file mkdir $folder
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/$::env(DESIGN_NAME)_$corner.spef
  puts "abstract: wrote $folder/$::env(DESIGN_NAME)_$corner.spef"

  # Time the model on the written extraction. The router's timer keeps
  # its wire estimates after extract_parasitics until the SPEF is read.
  read_spef $folder/$::env(DESIGN_NAME)_$corner.spef
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

write_timing_model $folder/$::env(DESIGN_NAME)_$corner.lib
puts "abstract: wrote $folder/$::env(DESIGN_NAME)_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
  puts "abstract: wrote $folder/$::env(DESIGN_NAME).lef"
}
