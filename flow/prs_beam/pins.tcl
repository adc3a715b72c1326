# PIN ORDER
set edges {south {} north {}}
set order [open $::env(BEAM_PIN_ORDER)]
foreach line [split [read $order] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  if {[llength $line] != 2 || [lindex $line 0] ni {south north}} {
    utl::error FLW 910 "pin order: cannot read '$line'"
  }
  dict lappend edges {*}$line
}
close $order

set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set listed [concat {*}[dict values $edges]]
foreach port $ports {
  if {$port ni $listed && ![string match VDD* $port] && ![string match VSS* $port]} {
    utl::error FLW 911 "pin order: port $port is missing"
  }
}
foreach port $listed {
  if {$port ni $ports} { utl::error FLW 912 "pin order: $port is no port of the design" }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set track 0.48

# SOUTH EDGE
# The sample stream enters and leaves in the middle of the edge, inputs to the west of outputs, so the datapath
# runs west to east between them.
set south [dict get $edges south]
set pitch [expr {8 * $track}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set x [expr {round(($centre - ([llength $south] - 1) * $pitch / 2.0) / $track) * $track}]
foreach port $south {
  place_pin -pin_name $port -layer Metal2 -location [list $x [expr {[$die yMin] / $dbu}]] \
    -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# NORTH EDGE
# Clock and control ports sit above the column east of the SRAM stack, which holds the logic they serve.
set stack_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_width [expr {max($stack_width, [[$inst getMaster] getWidth])}]
  }
}
set column_west [expr {([$core xMin] + $stack_width) / double($dbu)}]
set column_east [expr {[$core xMax] / double($dbu)}]
set north [dict get $edges north]
set pitch [expr {3 * $track}]
set span [expr {([llength $north] - 1) * $pitch}]
if {$span > $column_east - $column_west} {
  utl::error FLW 913 "north pins need $span um, the east column is [expr {$column_east - $column_west}] um"
}
set x [expr {round((($column_west + $column_east) / 2.0 - $span / 2.0) / $track) * $track}]
# The top's clock trunk arrives at twice the minimum width, so the clk pin is as wide as the trunk.
foreach port $north {
  set size [expr {$port eq "clk" ? {0.4 1.0} : {0.2 1.0}}]
  place_pin -pin_name $port -layer Metal2 -location [list $x [expr {[$die yMax] / $dbu}]] \
    -pin_size $size -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
