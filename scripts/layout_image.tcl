# Picture of a placed or routed database for the documents (make image-slice)
read_db $::env(IMAGE_ODB)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Routed databases show their signal layers
if {[info exists ::env(IMAGE_LAYERS)]} {
  gui::set_display_controls "Nets/*" visible true
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -area $area -resolution $resolution [file normalize $::env(IMAGE_FILE)]
exit
