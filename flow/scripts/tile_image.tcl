# Routed tile picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, signal and clock wires, and leave out fill and the grid
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# Write the whole die
set image [file normalize $::env(IMAGE_FILE)]
file delete -force $image
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width $::env(IMAGE_WIDTH) $image
if {![file exists $image]} {
  error "No picture written to $image"
}
puts "Tile: picture written to $image"
