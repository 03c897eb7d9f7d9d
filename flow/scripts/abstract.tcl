# Abstract of a placed partition, one corner a session

# Read only this corner's libraries, so the view cannot take the other
# corner's delays
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb

# Read the constraints without driving cells, which the view would
# otherwise count into every arc
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set folder $::env(RESULTS_DIR)/abstract
file mkdir $folder
write_timing_model $folder/$::env(DESIGN_NAME)_$corner.lib
puts "abstract: wrote $folder/$::env(DESIGN_NAME)_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
  puts "abstract: wrote $folder/$::env(DESIGN_NAME).lef"
}
