# NORTH SUPPLY TAPS AT THE EDGE (metal-only ECO on the routed top)
# The floorplan's grid (pdn.tcl) ends each channel's VSS bus on TopMetal2 under the topmost VDD strap,
# so the three north VSS taps were drawn 11.2 um inside the die, 2 um tall, between that strap and the
# topmost VSS strap. The specification's floorplan puts them on the north edge. Sign-off's drop
# analysis found no node inside those pin shapes, fed VSS from the east and west taps alone, and read
# 0.985% of drop at the top against its 0.9% share, with 8.39 mA/um at the west tap's TopMetal2 at
# 1.25 x peak (run top-7).
#
# This stage cuts the topmost VDD strap 3 um either side of each channel's VSS bus, as the buses are cut
# for the other rail's straps elsewhere, runs the VSS bus's TopMetal2 up to the north edge over its
# TopMetal1 bus, joins the two layers there, and moves each north VSS tap to the top 10 um of the bus at
# the edge, where the north VDD taps already are. Only supply metal and pins change, and no cell moves.
# In run top-7's final DEF no signal wire lies on TopMetal1 or TopMetal2 within 40 um of the three
# buses' north ends (the clk pin drops on Metal4 beside the middle one); sign-off's routing and DRC
# checks judge the new metal against every wire.
# The next full pass should draw the taps at the edge in pdn.tcl itself.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set clearance [expr {round(3.0 * $dbu)}]
set tap_depth [expr {round(10.0 * $dbu)}]
set vss [$block findNet VSS]
set vdd [$block findNet VDD]

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc layer_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# The north VSS taps: TopMetal2 pin shapes that do not reach the north edge.
set taps {}
foreach pin [[$block findBTerm VSS] getBPins] {
  foreach box [$pin getBoxes] {
    if {[$box getTechLayer] eq $topmetal2 && [$box yMax] < [$die yMax]
        && [$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
      lappend taps [list $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $taps] != 3} {
  utl::error FLW 971 "expected 3 north VSS taps inside the die, found [llength $taps]"
}

set new_vias_expected 0
foreach tap $taps {
  lassign $tap pin x0 y0 x1 y1
  # The TopMetal1 bus below must run to the edge.
  set bus_found 0
  foreach box [layer_boxes $vss $topmetal1] {
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] == [$die yMax]} {
      set bus_found 1
    }
  }
  if {!$bus_found} {
    utl::error FLW 972 "no VSS TopMetal1 bus under the tap at [um $x0] [um $y0] reaching the north edge"
  }
  set cut_x0 [expr {$x0 - $clearance}]
  set cut_x1 [expr {$x1 + $clearance}]
  # The other rail's TopMetal2 above the tap is cut 3 um either side of the bus.
  foreach box [layer_boxes $vdd $topmetal2] {
    if {[$box yMin] < $y1 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
      continue
    }
    if {[$box xMin] >= $cut_x0 || [$box xMax] <= $cut_x1} {
      utl::error FLW 973 "VDD TopMetal2 at [um [$box xMin]] [um [$box yMin]] ends inside the cut of the tap at [um $x0]"
    }
    set wire [$box getSWire]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    set shape [$box getWireShapeType]
    # No VDD via may stand on the part that goes.
    foreach via_wire [$vdd getSWires] {
      foreach via [$via_wire getWires] {
        if {[$via isVia] && [$via xMax] > $cut_x0 && [$via xMin] < $cut_x1 && [$via yMax] > $by0 && [$via yMin] < $by1} {
          utl::error FLW 974 "a VDD via at [um [$via xMin]] [um [$via yMin]] stands in the cut of the tap at [um $x0]"
        }
      }
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $topmetal2 $bx0 $by0 $cut_x0 $by1 $shape
    odb::dbSBox_create $wire $topmetal2 $cut_x1 $by0 $bx1 $by1 $shape
    puts "VDD TopMetal2 [um $bx0] [um $by0] [um $bx1] [um $by1] cut at [um $cut_x0] to [um $cut_x1]"
  }
  # The VSS bus's TopMetal2 runs from the tap's piece to the edge.
  set wire [lindex [$vss getSWires] 0]
  odb::dbSBox_create $wire $topmetal2 $x0 $y0 $x1 [$die yMax] STRIPE
  puts "VSS TopMetal2 bus [um $x0] [um $y0] [um $x1] [um [$die yMax]] added"
  # The tap moves to the edge.
  set term [$pin getBTerm]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $topmetal2 $x0 [expr {[$die yMax] - $tap_depth}] $x1 [$die yMax]
  $pin setPlacementStatus FIRM
  puts "VSS tap [um $x0] [um [expr {[$die yMax] - $tap_depth}]] [um $x1] [um [$die yMax]]"
}

# Vias between each new TopMetal2 piece and the TopMetal1 bus below.
proc supply_vias {} {
  set count 0
  foreach net_name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          incr count
        }
      }
    }
  }
  return $count
}
set vias_before [supply_vias]
pdngen -reset
define_pdn_grid -name north_taps -existing
add_pdn_connect -grid north_taps -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins
set vias_after [supply_vias]
puts "supply vias: $vias_before before, $vias_after after"
if {$vias_after - $vias_before != [llength $taps]} {
  utl::error FLW 975 "expected one new via array a tap, got [expr {$vias_after - $vias_before}]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE_DB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
