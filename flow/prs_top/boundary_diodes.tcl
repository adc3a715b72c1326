# ANTENNA DIODES AT THE PARTITIONS' EDGES
# The partition's abstract carries no antenna area, so the top's antenna checker sees no gate behind a
# partition input and no driver behind a partition output. The top then routes a partition input over up
# to a millimetre of Metal3 with no diffusion joined below that layer, and the kit's deck, which counts a
# driver joined by any metal, passes it; read layer by layer (make antenna-strict) the partition's input
# gates reached a ratio of 1,808 against 200 (run top-8 final). Before global routing, every partition
# input gets an antenna diode just outside the partition's edge beside its pin, and every top gate that
# a partition output drives gets one beside it; then supplies and legal placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 980 "no sg13g2_antennanp in the libraries"
}
# Outside the partition's edge by the row halo and one row.
set outside [expr {round(($::env(TOP_ROW_HALO) + 1.0) * $dbu)}]
# A diode that legal placement would put further than this from its pin protects nothing.
set reach [expr {round(20.0 * $dbu)}]

set diodes 0
proc add_diode {net x y} {
  upvar diodes diodes block block diode_master diode_master
  set inst [odb::dbInst_create $block $diode_master "boundary_diode_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
  return $inst
}

set placed {}
set input_diodes 0
set output_diodes 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "prs_beam"} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # The nearest edge, and a point outside it opposite the pin.
      set edges [list \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $outside}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $outside}]] \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $outside}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $outside}] $y]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance dx dy
      lappend placed [list [add_diode $net $dx $dy] $x $y]
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$load getAvgXY] found lx ly
        if {$found} {
          lappend placed [list [add_diode $net $lx $ly] $lx $ly]
          incr output_diodes
        }
      }
    }
  }
}

global_connect
detailed_placement
check_placement -verbose

# Each diode must stand near the pin it protects.
set far 0
foreach entry $placed {
  lassign $entry inst x y
  lassign [$inst getLocation] ix iy
  if {abs($ix - $x) + abs($iy - $y) > $reach + $outside} {
    incr far
    utl::warn FLW 981 "[$inst getName] on [[[$inst findITerm A] getNet] getName] stands\
      [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}] um from its pin"
  }
}
utl::info FLW 982 "boundary diodes: $input_diodes at partition inputs, $output_diodes at top gates that\
  partitions drive, $far further than [expr {($reach + $outside) / double($dbu)}] um from their pin"
