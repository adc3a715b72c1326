# SCAN FLOPS
source $::env(COMMON_FLOW)/scan_replace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr {round($::env(TOP_CHANNEL) * $dbu)}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value origin grid} {
  return [expr {$origin + (($value - $origin) / $grid) * $grid}]
}

# PARTITIONS
# In a row along the south edge, beam 0 at the west, all R0, clear of the spine band by more than
# the row halo, so the band keeps its rows.
set beams [instances_of prs_beam]
if {[llength $beams] != 4} {
  error "expected four prs_beam instances, found [llength $beams]"
}
set row_halo [expr {round($::env(TOP_ROW_HALO) * $dbu)}]
set band_top [expr {[$core yMin] + $::env(TOP_SPINE_BAND_ROWS) * $row_height}]
set beam_y [expr {$band_top + $row_halo + round(0.5 * $dbu)}]
set beam_top [expr {$beam_y + [[[lindex $beams 0] getMaster] getHeight]}]
set beam_x [$core xMin]
foreach inst $beams {
  $inst setOrient R0
  $inst setLocation [snap $beam_x [$core xMin] $site_width] $beam_y
  $inst setPlacementStatus FIRM
  set beam_x [expr {[[$inst getBBox] xMax] + $channel}]
}

# Channels stay plain: the power buses and the clock trunk run there. Their rows go, as far as the
# row halo beyond the partitions, so no rail is left there without a strap.
proc remove_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set width [$site getWidth]
    set west_sites [expr {($x0 - [$box xMin]) / $width}]
    set east_start [expr {[$box xMin] + (($x1 - [$box xMin] + $width - 1) / $width) * $width}]
    set east_sites [expr {([$box xMax] - $east_start) / $width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $width
    }
  }
}

foreach west [lrange $beams 0 end-1] east [lrange $beams 1 end] {
  remove_rows [[$west getBBox] xMax] [expr {$beam_y - $row_halo}] [[$east getBBox] xMin] [expr {$beam_top + $row_halo}]
}

# SRAMS
# Flush with the north core edge on both sides of the middle channel, pins facing south into
# the logic of the strip. The plan SRAM goes west, the log SRAM east.
set rams [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach inst $rams {
  set master [$inst getMaster]
  set y [snap [expr {[$core yMax] - [$master getHeight]}] [$core yMin] $row_height]
  if {[string match *plan* [$inst getName]]} {
    set x [expr {$centre_x - $channel / 2 - $halo - [$master getWidth]}]
  } elseif {[string match *log* [$inst getName]]} {
    set x [expr {$centre_x + $channel / 2 + $halo}]
  } else {
    error "no place planned for SRAM [$inst getName]"
  }
  $inst setOrient R0
  $inst setLocation [snap $x [$core xMin] $site_width] $y
  $inst setPlacementStatus FIRM
}

# The gap between the SRAMs holds the middle channel's buses and the clock root, and no rows.
set ram_boxes [lmap inst $rams { $inst getBBox }]
set gap_west [tcl::mathfunc::min {*}[lmap box $ram_boxes { $box xMax }]]
set gap_east [tcl::mathfunc::max {*}[lmap box $ram_boxes { $box xMin }]]
remove_rows $gap_west [expr {[[lindex $ram_boxes 0] yMin] - $row_halo}] $gap_east [$core yMax]

# CLOCK PIN CORRIDORS
# The trunk's last cells stand in a column above each partition's clk pin, which has no signal pin
# within 5.76 um, so that their pin access and the drop keep the trunk's full width. The column is
# blocked to every other cell (clock_balance.tcl places the trunk's cells there).
set corridor_half [expr {round($::env(TOP_CLK_CORRIDOR_HALF_WIDTH) * $dbu)}]
set corridor_top [expr {$beam_top + $row_halo + $::env(TOP_CLK_CORRIDOR_ROWS) * $row_height}]
foreach inst $beams {
  lassign [[$inst findITerm clk] getAvgXY] found clk_x clk_y
  odb::dbBlockage_create $block [expr {$clk_x - $corridor_half}] $beam_top [expr {$clk_x + $corridor_half}] \
    $corridor_top
}

source $::env(TOP_FLOW_DIR)/pins.tcl
