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

# The whole die; a fitted view of a die this size is too large to write. IMAGE_PIN (instance/pin)
# shows the 30 x 43 um around that pin instead, from 5 um below it.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(IMAGE_PIN)] && $::env(IMAGE_PIN) ne ""} {
  lassign [split $::env(IMAGE_PIN) /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "no pin $::env(IMAGE_PIN)"
  }
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set area [list [expr {$x - 15}] [expr {$y - 5}] [expr {$x + 15}] [expr {$y + 38}]]

  # Metal2 to Metal4 only, where the trunk drops onto the pin
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Layers/*" visible false
  foreach layer {Metal2 Metal3 Metal4 Via1 Via2 Via3} {
    gui::set_display_controls "Layers/$layer" visible true
  }
} else {
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
}
save_image -area $area -width $width [file normalize $::env(IMAGE_OUT)]
