# SPINE PINS
# The written pin order, west to east, each beam's pins under its partition's sample pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set track_pitch [expr {round(0.48 * $dbu)}]

set order_file [open $::env(SPINE_PIN_ORDER)]
set spine_order {}
foreach line [split [read $order_file] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend spine_order $line
  }
}
close $order_file

proc on_track {x pitch} {
  return [expr {round(double($x) / $pitch) * $pitch}]
}

foreach beam {0 1 2 3} {
  set inst [$block findInst u_beam$beam]
  set beam_pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^(in|out)_} [[$iterm getMTerm] getName]]} {
      lappend beam_pins [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    }
  }
  set beam_pins [lsort -integer $beam_pins]
  set top_pins [lsearch -all -inline -regexp $spine_order "^\[rt\]x${beam}_"]
  if {[llength $top_pins] != [llength $beam_pins]} {
    error "u_beam$beam has [llength $beam_pins] sample pins, the pin order lists [llength $top_pins]"
  }
  foreach name $top_pins x $beam_pins {
    if {[$block findBTerm $name] eq "NULL"} {
      error "$name of the pin order is no port of prs_top"
    }
    place_pin -pin_name $name -layer Metal2 -pin_size {0.2 1.0} -force_to_die_boundary \
      -location [list [expr {double([on_track $x $track_pitch]) / $dbu}] [expr {double([$die yMin]) / $dbu}]]
  }
}

# CLOCK ROOT
set centre_x [on_track [expr {([$die xMin] + [$die xMax]) / 2}] $track_pitch]
place_pin -pin_name clk -layer Metal2 -pin_size {0.2 1.0} -force_to_die_boundary \
  -location [list [expr {double($centre_x) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
