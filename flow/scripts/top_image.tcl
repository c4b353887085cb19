# Layout picture from a DEF

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Show cells and tiles, and the signal routes of a routed top
# The grid is hidden, since its M8 and M9 straps would cover the whole die.
set routes [expr {[info exists ::env(TOP_IMAGE_ROUTES)] && $::env(TOP_IMAGE_ROUTES)}]
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible $routes
gui::set_display_controls "Nets/Clock" visible $routes
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# Save the whole die at the asked width
set width [expr {[info exists ::env(TOP_IMAGE_WIDTH)] ? $::env(TOP_IMAGE_WIDTH) : 600}]
set image [file normalize $::env(TOP_IMAGE)]
file delete -force $image
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $width $image
if {![file exists $image]} {
  error "No picture written to $image"
}
puts "Top: picture written to $image, $width pixels wide"
