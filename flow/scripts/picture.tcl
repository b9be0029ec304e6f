# Picture of a layout

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, pins and signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the picture
# The first image of an offscreen session often fails to write, so try again.
set box [[ord::get_db_block] getBBox]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
set height [ord::dbu_to_microns [$box getDY]]
set pixels 1500
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
file delete -force $::env(PICTURE_IMAGE)
for {set attempt 0} {$attempt < 3 && ![file exists $::env(PICTURE_IMAGE)]} {incr attempt} {
  gui::fit
  save_image -area $area -resolution [expr {$height / double($pixels)}] $::env(PICTURE_IMAGE)
}
if {![file exists $::env(PICTURE_IMAGE)]} {
  error "picture: no image written"
}
puts "picture: $::env(PICTURE_IMAGE)"
