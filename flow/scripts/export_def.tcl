# DEF copy of a stage's database

read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).def
puts "export: wrote $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).def"
