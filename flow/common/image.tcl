# LAYOUT PICTURE
# Reads IMAGE_DB and writes IMAGE_OUT: macros, cells and pins over the whole die, supply nets hidden.
# IMAGE_NETS=1 shows the signal and clock wires of a routed layout, IMAGE_WIDTH sets the width in pixels.
read_db $::env(IMAGE_DB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set nets [expr {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) == 1}]
gui::set_display_controls "Nets/Signal" visible $nets
gui::set_display_controls "Nets/Clock" visible $nets
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The whole die; a fitted view of a die this size is too large to write.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $width [file normalize $::env(IMAGE_OUT)]
