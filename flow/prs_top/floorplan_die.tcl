# DIE FROM THE PARTITION OUTLINE
# Four partitions in a row, plain channels between them and bus margins at east and west. Below
# them a band of rows for the spine buffers, above them the strip for the top's logic and SRAMs.
set beam_master [[ord::get_db] findMaster prs_beam]
if {$beam_master eq "NULL"} {
  error "prs_beam has no LEF view"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set beam_width [expr {double([$beam_master getWidth]) / $dbu}]
set beam_height [expr {double([$beam_master getHeight]) / $dbu}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set edge_margin [snap_up $::env(TOP_EDGE_MARGIN) $site_width]
set core_width [snap_up [expr {4 * $beam_width + 3 * $::env(TOP_CHANNEL)}] $site_width]
set beam_clearance [expr {$::env(TOP_ROW_HALO) + 0.5}]
set core_height [snap_up [expr {$::env(TOP_SPINE_BAND_ROWS) * $row_height + $beam_clearance + $beam_height + $::env(TOP_NORTH_STRIP)}] $row_height]
set die_width [expr {$core_width + 2 * $edge_margin}]
set die_height [expr {$core_height + 2 * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $edge_margin $row_height \
  [expr {$edge_margin + $core_width}] [expr {$row_height + $core_height}]]
puts "prs_beam outline $beam_width x $beam_height um"
puts "die $::env(DIE_AREA), core $::env(CORE_AREA)"
