# Picture of a stage from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).def

# Show cells and macros over the supply rails
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Give the area explicitly, since an offscreen window has no size yet
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set image $::env(REPORTS_DIR)/$::env(LAYOUT_STAGE).png

# Keep the picture within 1200 pixels across
set width [expr {[lindex $area 2] - [lindex $area 0]}]
set resolution [expr {max(0.1, $width / 1200.0)}]
save_image -area $area -resolution $resolution $image
if {![file exists $image]} {
  error "picture: no image was written"
}
puts "picture: wrote $image"
