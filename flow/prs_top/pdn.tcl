set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc add_box {net layer x0 y0 x1 y1} {
  set wire [lindex [$net getSWires] 0]
  if {$wire eq ""} {
    set wire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
}

# BUS LANES
# The current of the north taps reaches the south through vertical buses of the top's own metal
# in the three channels and the two edge margins, since the partitions' pins are only sinks. Each
# lane holds VDD at the west and VSS at the east, 15 um of each on TopMetal1 and TopMetal2, 5 um
# apart for the kit's wide TopMetal2 spacing (TM2.bR).
set beams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "prs_beam"} {
    lappend beams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set beams [lsort -integer -index 0 $beams]
set lanes [list [list [$die xMin] [$core xMin]]]
foreach west [lrange $beams 0 end-1] east [lrange $beams 1 end] {
  lappend lanes [list [lindex $west 1] [lindex $east 0]]
}
lappend lanes [list [$core xMax] [$die xMax]]

set bus_width [um 15]
set bus_gap [um 5]
set buses {}
foreach lane $lanes {
  lassign $lane lane_west lane_east
  set x [expr {($lane_west + $lane_east - 2 * $bus_width - $bus_gap) / 2}]
  lappend buses [list VDD $x [expr {$x + $bus_width}]]
  set x [expr {$x + $bus_width + $bus_gap}]
  lappend buses [list VSS $x [expr {$x + $bus_width}]]
}

# The buses run from the spine band to the north edge, where the three channel lanes end in the
# north taps.
set bus_bottom [$core yMin]
set bus_top [$die yMax]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
foreach bus $buses {
  lassign $bus net_name x0 x1
  add_box [$block findNet $net_name] $topmetal1 $x0 $bus_bottom $x1 $bus_top
}

# GRID
# Metal1 rails, TopMetal1 straps over the spine band and the north strip, and TopMetal2 straps
# across the whole die. The first pair of TopMetal2 straps lies over the spine band.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 48.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The partitions' TopMetal1 pins take the TopMetal2 straps that cross them.
define_pdn_grid -macro -name partitions -cells prs_beam -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Metal5 straps cross the SRAMs' upright Metal4 supply pins.
define_pdn_grid -macro -name srams -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo {2 2}
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# NORTH STRAP CUTS
# The topmost VDD strap is cut 3 um either side of each channel's VSS bus, so that the bus's
# TopMetal2 runs on to the north edge and its tap sits there. A VSS tap left under the strap was
# 11.2 um inside the die, and sign-off's drop analysis found no node in it (run top-7).
set north_strap ""
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $topmetal2} {
      continue
    }
    if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
      continue
    }
    if {$north_strap eq "" || [$box yMax] > [$north_strap yMax]} {
      set north_strap $box
    }
  }
}
if {$north_strap eq ""} {
  error "no VDD TopMetal2 strap reaches the east and west edges"
}

set clearance [um 3]
set strap_wire [$north_strap getSWire]
set strap_bottom [$north_strap yMin]
set strap_top [$north_strap yMax]
set strap_east [$north_strap xMax]
set strap_shape [$north_strap getWireShapeType]
set x [$north_strap xMin]
odb::dbSBox_destroy $north_strap
foreach bus [lrange $buses 2 end-2] {
  lassign $bus net_name x0 x1
  if {$net_name ne "VSS"} {
    continue
  }
  set cut_west [expr {$x0 - $clearance}]
  set cut_east [expr {$x1 + $clearance}]
  foreach wire [[$block findNet VDD] getSWires] {
    foreach via [$wire getWires] {
      if {[$via isVia] && [$via xMax] > $cut_west && [$via xMin] < $cut_east
          && [$via yMax] > $strap_bottom && [$via yMin] < $strap_top} {
        error "a VDD via stands in the north strap's cut at [expr {$cut_west / double($dbu)}] um"
      }
    }
  }
  odb::dbSBox_create $strap_wire $topmetal2 $x $strap_bottom $cut_west $strap_top $strap_shape
  set x $cut_east
}
odb::dbSBox_create $strap_wire $topmetal2 $x $strap_bottom $strap_east $strap_top $strap_shape

# TOPMETAL2 BUSES
# Each TopMetal2 bus stops 3 um short of every strap that crosses it, whatever the strap's net:
# the other net's straps would short it, and its own join it at the edges. The TopMetal1 bus
# below carries the current past the cuts.
set top_piece {}
foreach bus $buses {
  lassign $bus net_name x0 x1
  set cuts {}
  foreach net_other {VDD VSS} {
    foreach wire [[$block findNet $net_other] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $topmetal2} {
          continue
        }
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
          continue
        }
        set gap [expr {$net_other eq $net_name ? 0 : $clearance}]
        lappend cuts [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
      }
    }
  }
  set y $bus_bottom
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_bottom cut_top
    if {$cut_bottom - $y >= [um 2]} {
      add_box [$block findNet $net_name] $topmetal2 $x0 $y $x1 $cut_bottom
      dict set top_piece $x0 [list $y $cut_bottom]
    }
    set y [expr {max($y, $cut_top)}]
  }
  if {$bus_top - $y >= [um 2]} {
    add_box [$block findNet $net_name] $topmetal2 $x0 $y $x1 $bus_top
    dict set top_piece $x0 [list $y $bus_top]
  }
}

# Vias between the TopMetal2 bus pieces and the TopMetal1 buses below them.
pdngen -reset
define_pdn_grid -name buses -existing
add_pdn_connect -grid buses -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

# SUPPLY TAPS
# Five TopMetal2 taps a rail: the three channel buses at the north edge, and one strap each at
# the east and west edges, the pair nearest mid-height.
proc add_tap {net x0 y0 x1 y1} {
  set term [[ord::get_db_block] findBTerm [$net getName]]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net [$net getName]]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

set tap_depth [um 10]
# A north tap covers only the top end of the bus's highest TopMetal2 piece, which keeps clear of the
# other rail's straps: a tap drawn over the last 10 um whatever lay there shorted the rails (run top-5).
foreach bus [lrange $buses 2 end-2] {
  lassign $bus net_name x0 x1
  lassign [dict get $top_piece $x0] piece_bottom piece_top
  add_tap [$block findNet $net_name] $x0 [expr {max($piece_top - $tap_depth, $piece_bottom)}] $x1 $piece_top
}

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach net_name {VDD VSS} {
  set best ""
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal2} {
        continue
      }
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
        continue
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$box yMin] [$box yMax]]
      }
    }
  }
  if {$best eq ""} {
    error "no TopMetal2 strap of $net_name reaches the east and west edges"
  }
  lassign $best distance y0 y1
  add_tap [$block findNet $net_name] [$die xMin] $y0 [expr {[$die xMin] + $tap_depth}] $y1
  add_tap [$block findNet $net_name] [expr {[$die xMax] - $tap_depth}] $y0 [$die xMax] $y1
}
