# CLOCK TRUNK AT FULL WIDTH ON PIN ACCESS (metal-only ECO on the routed top)
# The detailed router tapers a net with a non-default rule to the default width where it reaches a
# pin, a setting fixed when the router is built. Each trunk wire is encoded again with the rule on
# every tapered path whose widened segments keep the tech LEF spacing to all other shapes on their
# layer, and nothing is routed. A path that would not is left tapered and listed.
# The repair round's trunk-first routing (trunk_first.tcl) sources this script on its open database,
# with trunk_widen_inline set, and writes nothing here.
set trunk_widen_inline [info exists ::trunk_widen_inline]
if {!$trunk_widen_inline} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_SOURCE_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc um_box {box} {
  lassign $box x0 y0 x1 y1
  return "([um $x0] [um $y0]) to ([um $x1] [um $y1])"
}

# TRUNK NETS
# Walk back from each partition's clk pin through single-input cells to the clk port, as the trunk
# width check does.
set trunk {}
set beams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "prs_beam"} {
    continue
  }
  incr beams
  set net [[$inst findITerm clk] getNet]
  set reached 0
  while {$net ne "NULL" && !$reached} {
    if {$net ni $trunk} {
      lappend trunk $net
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0} {
      set reached 1
      break
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [[lindex $drivers 0] getInst]
    set inputs [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {!$reached} {
    utl::error FLW 980 "[$inst getName]/clk is not reached from the clk port through buffers"
  }
}
if {$beams != 4} {
  utl::error FLW 981 "expected four prs_beam instances, found $beams"
}

set rule ""
foreach net $trunk {
  set net_rule [$net getNonDefaultRule]
  if {$net_rule eq "NULL" || ($rule ne "" && $net_rule ne $rule)} {
    utl::error FLW 982 "trunk net [$net getName] does not have the trunk's non-default rule"
  }
  set rule $net_rule
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule && $net ni $trunk} {
    utl::warn FLW 983 "net [$net getName] has rule [$rule getName] but is not on the trunk, left as it is"
  }
}
puts "clock trunk: [llength $trunk] nets with rule [$rule getName]"

# WIRE RECORDS
# A wire is read into a list of records, one an opcode, that encode_wire writes back unchanged
# except for the rule of a path.
set opcode_names {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcode_names [set odb::dbWireDecoder_$name] $name
}

proc read_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set records {}
  while {1} {
    set name [dict get $::opcode_names [$decoder next]]
    switch $name {
      END_DECODE {
        break
      }
      PATH {
        lappend records [list start PATH [$decoder getLayer] [$decoder getWireType] "" NULL]
      }
      JUNCTION - SHORT - VWIRE {
        lappend records [list start $name [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue] NULL]
      }
      RULE {
        lset records end 5 [$decoder getRule]
      }
      POINT {
        lassign [$decoder getPoint] x y
        lappend records [list point $x $y "" [$decoder getProperty] [$decoder getJunctionId]]
      }
      POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        lappend records [list point $x $y $ext [$decoder getProperty] [$decoder getJunctionId]]
      }
      VIA {
        lappend records [list via [$decoder getVia] block [$decoder getLayer] [$decoder getJunctionId]]
      }
      TECH_VIA {
        lappend records [list via [$decoder getTechVia] tech [$decoder getLayer] [$decoder getJunctionId]]
      }
      RECT {
        # The decoder returns a rectangle only through reference arguments, so its four offsets are read
        # from the wire's data at the opcode's index.
        set index [$decoder getJunctionId]
        lappend records [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      ITERM {
        lappend records [list iterm [$decoder getITerm]]
      }
      BTERM {
        lappend records [list bterm [$decoder getBTerm]]
      }
    }
  }
  return $records
}

proc encode_wire {net records} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  foreach record $records {
    switch [lindex $record 0] {
      start {
        lassign $record - kind layer type junction path_rule
        set rule_args [expr {$path_rule eq "NULL" ? {} : [list $path_rule]}]
        switch $kind {
          PATH { $encoder newPath $layer $type {*}$rule_args }
          JUNCTION { $encoder newPath [dict get $junctions $junction] $type {*}$rule_args }
          SHORT { $encoder newPathShort [dict get $junctions $junction] $layer $type {*}$rule_args }
          VWIRE { $encoder newPathVirtualWire [dict get $junctions $junction] $layer $type {*}$rule_args }
        }
      }
      point {
        lassign $record - x y ext property id
        # The Tcl binding reads a third argument as the extension and rejects a fourth, so a point
        # property cannot be written back.
        if {$property != 0} {
          utl::error FLW 986 "[$net getName]: a point with property $property at ([um $x] [um $y])"
        }
        dict set junctions $id [$encoder addPoint $x $y {*}$ext]
      }
      via {
        lassign $record - via kind layer id
        dict set junctions $id [expr {$kind eq "tech" ? [$encoder addTechVia $via] : [$encoder addVia $via]}]
      }
      rect {
        $encoder addRect {*}[lrange $record 1 4]
      }
      iterm {
        $encoder addITerm [lindex $record 1]
      }
      bterm {
        $encoder addBTerm [lindex $record 1]
      }
    }
  }
  $encoder end
}

# WIRE SHAPES
# The drawn rectangles of a wire's records: a segment is as wide as its path's rule on its layer, or
# the layer's width, and extends past each end by the point's extension, or by half its width. With
# force_rule, every path takes that rule.
proc path_width {path_rule layer} {
  if {$path_rule ne "NULL" && [[$path_rule getNonDefaultRule] getLayerRule $layer] ne "NULL"} {
    return [[[$path_rule getNonDefaultRule] getLayerRule $layer] getWidth]
  }
  return [$layer getWidth]
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# Each shape is {layer x0 y0 x1 y1 kind path_index}, kind segment, via or rect.
proc wire_shapes {records {force_rule NULL}} {
  set shapes {}
  set points {}
  set layer ""
  set path_rule NULL
  set last ""
  set path_index -1
  set index -1
  foreach record $records {
    incr index
    switch [lindex $record 0] {
      start {
        lassign $record - kind layer type junction path_rule
        if {$force_rule ne "NULL" && [$force_rule getLayerRule $layer] ne "NULL"} {
          set path_rule [$force_rule getLayerRule $layer]
        }
        set path_index $index
        # A JUNCTION path goes on from its junction's point. A SHORT or VWIRE path starts at its own first
        # point and only touches the junction (the patch round's reroute of a trunk net wrote one).
        set last [expr {$kind eq "JUNCTION" ? [dict get $points $junction] : ""}]
      }
      point {
        lassign $record - x y ext property id
        set width [path_width $path_rule $layer]
        if {$ext eq ""} {
          set ext [expr {$width / 2}]
        }
        if {$last ne ""} {
          lassign $last last_x last_y last_ext
          if {$last_ext eq ""} {
            set last_ext [expr {$width / 2}]
          }
          if {$last_x != $x && $last_y != $y} {
            utl::error FLW 984 "diagonal segment ([um $last_x] [um $last_y]) to ([um $x] [um $y])"
          }
          if {$last_x != $x || $last_y != $y} {
            set half [expr {$width / 2}]
            if {$last_x == $x} {
              set low [expr {min($last_y, $y)}]
              set high [expr {max($last_y, $y)}]
              set low_ext [expr {$last_y < $y ? $last_ext : $ext}]
              set high_ext [expr {$last_y < $y ? $ext : $last_ext}]
              lappend shapes [list $layer [expr {$x - $half}] [expr {$low - $low_ext}] \
                [expr {$x + $half}] [expr {$high + $high_ext}] segment $path_index]
            } else {
              set low [expr {min($last_x, $x)}]
              set high [expr {max($last_x, $x)}]
              set low_ext [expr {$last_x < $x ? $last_ext : $ext}]
              set high_ext [expr {$last_x < $x ? $ext : $last_ext}]
              lappend shapes [list $layer [expr {$low - $low_ext}] [expr {$y - $half}] \
                [expr {$high + $high_ext}] [expr {$y + $half}] segment $path_index]
            }
          }
        }
        set last [list $x $y [lindex $record 3]]
        dict set points $id $last
      }
      via {
        lassign $record - via kind new_layer id
        lassign $last x y
        foreach box [via_boxes $via $x $y] {
          lappend shapes [list {*}$box via $path_index]
        }
        set layer $new_layer
        dict set points $id [list $x $y ""]
      }
      rect {
        lassign $record - dx0 dy0 dx1 dy1
        lassign $last x y
        lappend shapes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] rect $path_index]
      }
    }
  }
  return $shapes
}

# TAPERED SEGMENTS
# A tapered path is one without a rule that draws a segment on a layer where the rule is wider than
# the layer's default.
proc add_candidates {net records} {
  set narrow [wire_shapes $records]
  set wide [wire_shapes $records $::rule]
  foreach shape $narrow widened $wide {
    lassign $shape layer x0 y0 x1 y1 kind path_index
    if {$kind ne "segment" || [lindex $records $path_index 5] ne "NULL"} {
      continue
    }
    set layer_rule [$::rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} {
      continue
    }
    dict lappend ::candidates [list $net $path_index] [list $layer [lrange $shape 1 4] [lrange $widened 1 4]]
    dict set ::layers $layer 1
  }
}

set records_of {}
set candidates {}
set layers {}
foreach net $trunk {
  set records [read_wire [$net getWire]]
  dict set records_of $net $records
  add_candidates $net $records
}
set segment_count 0
dict for {key segments} $candidates {
  incr segment_count [llength $segments]
}
puts "tapered: $segment_count segments in [dict size $candidates] paths on [join [lmap layer [dict keys $layers] {$layer getName}] {, }]"

# DROPS ONTO THE PARTITION PINS
# The router may land the trunk's drop off the centre of a partition's clk pin. Drawn at the default
# width it stays inside the 0.4 um pin, but the patch round's router writes the nets that it keeps
# without their taper, so the drop comes back at the rule's width, leaves the pin and runs into the
# abstract's obstruction (Metal2 shorts at sign-off, runs top-8 and top-11). Such a drop is moved
# onto the pin's centre line: every point of the net on the drop's line within 2 um of the pin moves
# with it, so that a leg that turns off the drop there is lengthened or shortened, not bent.
set centring {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "prs_beam"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set records [dict get $records_of $net]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry pin_layer pin_rect
    set px0 [odb::Rect_xMin $pin_rect]
    set py0 [odb::Rect_yMin $pin_rect]
    set px1 [odb::Rect_xMax $pin_rect]
    set py1 [odb::Rect_yMax $pin_rect]
    foreach shape [wire_shapes $records] {
      lassign $shape layer x0 y0 x1 y1 kind
      if {$layer ne $pin_layer || $kind ne "segment" || $x1 <= $px0 || $x0 >= $px1 || $y1 <= $py0 || $y0 >= $py1} {
        continue
      }
      # A tapered drop inside the pin but off its centre would leave the pin once widened (run top-15
      # trial 2), so it moves as well.
      set half [expr {max($x1 - $x0, [[$rule getLayerRule $layer] getWidth]) / 2}]
      set centre [expr {($x0 + $x1) / 2}]
      if {$centre - $half >= $px0 && $centre + $half <= $px1} {
        continue
      }
      set shift [expr {($px0 + $px1) / 2 - $centre}]
      if {$x1 - $x0 > $px1 - $px0 || $shift == 0} {
        puts "drop of [$net getName] onto [$inst getName]/clk is wider than the pin, left as it is"
        continue
      }
      set moved {}
      set margin [expr {2 * $dbu}]
      set line [expr {($x0 + $x1) / 2}]
      foreach record $records {
        if {[lindex $record 0] eq "point"} {
          lassign $record - x y
          if {$x == $line && $y >= $py0 - $margin && $y <= $py1 + $margin} {
            lset record 1 [expr {$x + $shift}]
          }
        }
        lappend moved $record
      }
      # A drop that runs on along its line beyond 2 um of the pin cannot move without bending.
      if {[catch {wire_shapes $moved} moved_shapes]} {
        puts "drop of [$net getName] onto [$inst getName]/clk runs on along its line, left as it is"
        continue
      }
      dict set centring $net [list $inst $shift $moved]
      foreach other $moved_shapes {
        if {[[lindex $other 0] getType] eq "ROUTING"} {
          dict set layers [lindex $other 0] 1
        }
      }
      break
    }
  }
}
puts "partition pin drops to move: [dict size $centring]"

# NEIGHBOURS
# Every shape on those layers within reach of a widened segment or a moved drop, binned on a 20 um
# grid. Each neighbour is {layer x0 y0 x1 y1 net owner}, with net NULL for an obstruction.
set bin [expr {20 * $dbu}]
set reach [expr {2 * $dbu}]
set windows {}
dict for {net entry} $centring {
  foreach shape [wire_shapes [lindex $entry 2]] {
    lassign $shape - x0 y0 x1 y1
    for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
      for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
        dict set windows "$bx,$by" 1
      }
    }
  }
}
dict for {key segments} $candidates {
  foreach segment $segments {
    lassign [lindex $segment 2] x0 y0 x1 y1
    for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
      for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
        dict set windows "$bx,$by" 1
      }
    }
  }
}

proc bins_of {x0 y0 x1 y1} {
  set keys {}
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      if {[dict exists $::windows "$bx,$by"]} {
        lappend keys "$bx,$by"
      }
    }
  }
  return $keys
}

set neighbours {}
set neighbour_count 0
proc add_neighbour {layer x0 y0 x1 y1 net owner} {
  if {![dict exists $::layers $layer]} {
    return
  }
  foreach key [bins_of $x0 $y0 $x1 $y1] {
    dict lappend ::neighbours $key [list $layer $x0 $y0 $x1 $y1 $net $owner]
    incr ::neighbour_count
  }
}

# routed wires
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set records [expr {[dict exists $records_of $net] ? [dict get $records_of $net] : [read_wire $wire]}]
  foreach shape [wire_shapes $records] {
    add_neighbour {*}[lrange $shape 0 4] $net "net [$net getName]"
  }
}

# special wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        foreach via_box [via_boxes $via $x $y] {
          add_neighbour {*}$via_box $net "special net [$net getName]"
        }
      } else {
        add_neighbour [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net "special net [$net getName]"
      }
    }
  }
}

# cell pins and obstructions
proc place_box {inst x0 y0 x1 y1} {
  lassign [$inst getOrigin] ox oy
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {-$y}] $x }
      R180 { lappend corners [expr {-$x}] [expr {-$y}] }
      R270 { lappend corners $y [expr {-$x}] }
      MY { lappend corners [expr {-$x}] $y }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
      MX { lappend corners $x [expr {-$y}] }
      MXR90 { lappend corners $y $x }
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + $ox}] [expr {min($ay, $by) + $oy}] [expr {max($ax, $bx) + $ox}] [expr {max($ay, $by) + $oy}]]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[llength [bins_of [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]] == 0} {
    continue
  }
  foreach obstruction [[$inst getMaster] getObstructions] {
    add_neighbour [$obstruction getTechLayer] {*}[place_box $inst [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] \
      NULL "obstruction of [$inst getName]"
  }
  foreach iterm [$inst getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      add_neighbour $layer [odb::Rect_xMin $rect] [odb::Rect_yMin $rect] [odb::Rect_xMax $rect] [odb::Rect_yMax $rect] \
        [$iterm getNet] "pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# ports and routing obstructions
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      add_neighbour [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getNet] "port [$bterm getName]"
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  add_neighbour [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NULL "routing obstruction"
}
# Fill is drawn at GDS time and never held in the database here.
if {[llength [$block getFills]]} {
  utl::error FLW 987 "the database holds [llength [$block getFills]] fill shapes, which are not read here"
}
puts "neighbours: $neighbour_count shapes in [dict size $windows] bins"


# SPACING
# Edge-to-edge distance, Euclidean across a corner, the run along which two boxes face, and the box
# between them.
proc distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  set run [expr {max(min($ax1, $bx1) - max($ax0, $bx0), min($ay1, $by1) - max($ay0, $by0), 0)}]
  return [list [expr {hypot($dx, $dy)}] $run [expr {$dx > 0 || $dy > 0}]]
}

proc between {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {min(max($ax0, $bx0), min($ax1, $bx1))}] [expr {min(max($ay0, $by0), min($ay1, $by1))}] \
    [expr {max(max($ax0, $bx0), min($ax1, $bx1))}] [expr {max(max($ay0, $by0), min($ay1, $by1))}]]
}

proc nearby {layer box extra} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach key [bins_of [expr {$x0 - $::reach}] [expr {$y0 - $::reach}] [expr {$x1 + $::reach}] [expr {$y1 + $::reach}]] {
    if {[dict exists $::neighbours $key]} {
      foreach neighbour [dict get $::neighbours $key] {
        if {[lindex $neighbour 0] eq $layer} {
          dict set found $neighbour 1
        }
      }
    }
  }
  foreach neighbour $extra {
    if {[lindex $neighbour 0] eq $layer} {
      dict set found $neighbour 1
    }
  }
  return [dict keys $found]
}

proc spacing {layer a b run} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
  return [$layer findV55Spacing $width $run]
}

# Shapes of other nets and obstructions closer than the tech LEF spacing for the wider of the two and
# their parallel run, and the nearest of them.
proc conflicts {net layer box extra} {
  set found {}
  set nearest ""
  set movable {}
  set fixed 0
  set neighbours [nearby $layer $box $extra]
  foreach neighbour $neighbours {
    lassign $neighbour - nx0 ny0 nx1 ny1 other_net owner
    if {$other_net eq $net} {
      continue
    }
    set other [list $nx0 $ny0 $nx1 $ny1]
    lassign [distance $box $other] gap run apart
    # A partition's abstract covers its whole area, its pins too. Where the widened segment lies inside
    # the abstract only over a pin of its own net on that partition, it adds no metal beside the pin.
    if {!$apart && [regexp {^obstruction of (\S+)$} $owner -> owner_inst]} {
      lassign $box bx0 by0 bx1 by1
      set inside [list [expr {max($bx0, $nx0)}] [expr {max($by0, $ny0)}] [expr {min($bx1, $nx1)}] [expr {min($by1, $ny1)}]]
      set covered 0
      foreach pin $neighbours {
        lassign $pin - px0 py0 px1 py1 pin_net pin_owner
        if {$pin_net eq $net && [string match "pin $owner_inst/*" $pin_owner]
            && $px0 <= [lindex $inside 0] && $py0 <= [lindex $inside 1] && $px1 >= [lindex $inside 2] && $py1 >= [lindex $inside 3]} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
    }
    set required [spacing $layer $box $other $run]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $owner]
    }
    if {!$apart} {
      lappend found "overlaps $owner at [um_box $other]"
    } elseif {$gap < $required} {
      lappend found "[um $gap] um to $owner at [um_box $other], spacing [um $required]"
    } else {
      continue
    }
    if {[reroutable $other_net $owner]} {
      lappend movable $other_net
    } else {
      set fixed 1
    }
  }
  return [list $found $nearest [lsort -unique $movable] $fixed]
}

# A plain signal net whose routed wire is in the way can be routed again from its global route
# after the trunk segment is widened. Pins, obstructions, supplies, ports and clock nets cannot.
proc reroutable {other_net owner} {
  if {![string match "net *" $owner] || $other_net eq "NULL" || $other_net in $::trunk} {
    return 0
  }
  return [expr {[$other_net getSigType] eq "SIGNAL" && [$other_net getNonDefaultRule] eq "NULL"
    && [llength [$other_net getGuides]] > 0}]
}

# Shapes of the same net that stay apart but closer than that spacing, with no shape of the net over
# the gap: the merged metal would have a notch.
proc notches {net layer box extra} {
  set found {}
  set own [lmap neighbour [nearby $layer $box $extra] { expr {[lindex $neighbour 5] eq $net ? [lrange $neighbour 1 4] : [continue]} }]
  foreach other $own {
    lassign [distance $box $other] gap run apart
    if {!$apart || $gap >= [spacing $layer $box $other $run]} {
      continue
    }
    lassign [between $box $other] gx0 gy0 gx1 gy1
    set filled 0
    foreach cover [concat $own [list $box]] {
      lassign $cover cx0 cy0 cx1 cy1
      if {$cx0 <= $gx0 && $cy0 <= $gy0 && $cx1 >= $gx1 && $cy1 >= $gy1} {
        set filled 1
        break
      }
    }
    if {!$filled} {
      lappend found [list "notch of [um $gap] um to the net's own shape at [um_box $other], spacing [um [spacing $layer $box $other $run]]" \
        [list $gx0 $gy0 $gx1 $gy1]]
    }
  }
  return $found
}

# A moved drop is kept when each of its new shapes keeps the spacing to every other net and to the
# obstructions, as judged for a widened segment below, or stands no closer to them than the routed
# shapes did (a Metal3 segment along the partition's edge keeps the router's 0.5 um to its abstract).
proc judge_move {net records} {
  set old [lmap shape [wire_shapes [dict get $::records_of $net]] {lrange $shape 0 4}]
  set known {}
  foreach shape $old {
    lassign $shape layer x0 y0 x1 y1
    if {[$layer getType] eq "ROUTING"} {
      foreach reason [lindex [conflicts $net $layer [list $x0 $y0 $x1 $y1] {}] 0] {
        dict set known $reason 1
      }
    }
  }
  set reasons {}
  foreach shape [wire_shapes $records] {
    if {[lrange $shape 0 4] in $old || [[lindex $shape 0] getType] ne "ROUTING"} {
      continue
    }
    lassign $shape layer x0 y0 x1 y1
    foreach reason [lindex [conflicts $net $layer [list $x0 $y0 $x1 $y1] {}] 0] {
      if {![dict exists $known $reason]} {
        lappend reasons "[$layer getName] [um_box [list $x0 $y0 $x1 $y1]]: $reason"
      }
    }
  }
  return $reasons
}
set changed {}
dict for {net entry} $centring {
  lassign $entry inst shift moved
  set reasons [judge_move $net $moved]
  if {[llength $reasons]} {
    puts "drop of [$net getName] onto [$inst getName]/clk not moved:"
    foreach reason $reasons {
      puts "  $reason"
    }
    continue
  }
  dict set records_of $net $moved
  dict set changed $net 1
  puts "drop of [$net getName] onto [$inst getName]/clk moved by [um $shift] um onto the pin's centre"

  # The net's tapered segments, taken again from the moved wire
  foreach key [dict keys $candidates] {
    if {[lindex $key 0] eq $net} {
      dict unset candidates $key
    }
  }
  add_candidates $net $moved
}

# WIDEN
# A path is widened when none of its widened segments comes too close to another net, an obstruction
# or another widened segment. Same-net notches are judged once the widened set is known, since a
# neighbouring widened path can fill the gap, and a path with a notch is dropped until none is left.
proc widened_shapes {accepted {except ""}} {
  set shapes {}
  dict for {key segments} $accepted {
    if {$key eq $except} {
      continue
    }
    lassign $key net
    foreach segment $segments {
      lassign $segment layer narrow wide
      lappend shapes [list $layer {*}$wide $net "widened [$net getName]"]
    }
  }
  return $shapes
}

# With TRUNK_REROUTE_BLOCKERS=1, a path that only plain signal wires keep from its width is widened,
# and those nets are routed again around it.
set reroute_blockers [expr {[info exists ::env(TRUNK_REROUTE_BLOCKERS)] && $::env(TRUNK_REROUTE_BLOCKERS) == 1}]

# FLUSH ENDS
# A widened segment extends past each end by half the rule's width, 0.2 um on Metal2. Where a path
# ends on a via, the via's own pad already encloses the cut, so the path can end flush at the via's
# centre instead, 0.1 um shorter than the router drew its tapered end (run top-11: clknet_1_1_1_clk
# into delaybuf_69_clk stood 0.18 um from net _0078_ at its Metal1 via, 0.21 um needed). A path
# that does not keep its spacing at full width is tried again with its first and last points flush
# where a via of the net stands; a point that carries its own extension keeps it.
proc flush_variant {records path_index} {
  set via_points {}
  set last ""
  foreach record $records {
    switch [lindex $record 0] {
      point { set last [lrange $record 1 2] }
      via { dict set via_points $last 1 }
    }
  }
  set kind [lindex $records $path_index 1]
  set points {}
  for {set index [expr {$path_index + 1}]} {$index < [llength $records] && [lindex $records $index 0] ne "start"} {incr index} {
    if {[lindex $records $index 0] eq "point"} {
      lappend points $index
    }
  }
  set ends [list [lindex $points end]]
  if {$kind ne "JUNCTION"} {
    lappend ends [lindex $points 0]
  }
  set flushed 0
  foreach index [lsort -unique $ends] {
    set record [lindex $records $index]
    if {[lindex $record 3] eq "" && [dict exists $via_points [lrange $record 1 2]]} {
      lset records $index 3 0
      incr flushed
    }
  }
  return [list $flushed $records]
}

set accepted {}
set skipped_reasons {}
set reroute {}
set flush {}
dict for {key segments} $candidates {
  lassign $key net path_index
  set reasons {}
  set movable {}
  set fixed 0
  foreach segment $segments {
    lassign $segment layer narrow wide
    lassign [conflicts $net $layer $wide [widened_shapes $accepted]] found - blockers blocked
    foreach reason $found {
      lappend reasons "[um_box $wide]: $reason"
    }
    lappend movable {*}$blockers
    set fixed [expr {$fixed || $blocked}]
  }
  if {[llength $reasons]} {
    lassign [flush_variant [dict get $records_of $net] $path_index] flushed variant
    if {$flushed} {
      set narrow_shapes [wire_shapes [dict get $records_of $net]]
      set flush_segments {}
      foreach shape $narrow_shapes widened [wire_shapes $variant $rule] {
        if {[lindex $shape 5] eq "segment" && [lindex $shape 6] == $path_index} {
          lappend flush_segments [list [lindex $shape 0] [lrange $shape 1 4] [lrange $widened 1 4]]
        }
      }
      set flush_reasons {}
      foreach segment $flush_segments {
        lassign $segment layer narrow wide
        foreach reason [lindex [conflicts $net $layer $wide [widened_shapes $accepted]] 0] {
          lappend flush_reasons "[um_box $wide]: $reason"
        }
      }
      if {[llength $flush_reasons] == 0} {
        puts "flush ends: [$net getName] [join [lmap segment $flush_segments {um_box [lindex $segment 2]}] {, }] keeps its spacing with $flushed ends flush at their vias"
        set segments $flush_segments
        dict set candidates $key $segments
        dict set flush $key $variant
        set reasons {}
        set movable {}
      }
    }
  }
  if {[llength $reasons] && ($fixed || [llength $movable] == 0 || !$::reroute_blockers)} {
    dict set skipped_reasons $key $reasons
  } else {
    dict set accepted $key $segments
    if {[llength $movable]} {
      dict set reroute $key [lsort -unique $movable]
    }
  }
}

# With TRUNK_FILL_NOTCHES=1, a notch between two shapes of the net is filled with the net's metal where
# the fill keeps its spacing to every other net, as at a pin access that turns back on itself.
set fill_notches [expr {[info exists ::env(TRUNK_FILL_NOTCHES)] && $::env(TRUNK_FILL_NOTCHES) == 1}]
proc fill_shapes {fills {except ""}} {
  set shapes {}
  dict for {key boxes} $fills {
    if {$key eq $except} {
      continue
    }
    lassign $key net
    foreach fill $boxes {
      lassign $fill layer box
      lappend shapes [list $layer {*}$box $net "fill [$net getName]"]
    }
  }
  return $shapes
}

set fills {}
set dropped 1
while {$dropped} {
  set dropped 0
  set fills {}
  dict for {key segments} $accepted {
    lassign $key net
    set reasons {}
    set key_fills {}
    foreach segment $segments {
      lassign $segment layer narrow wide
      set extra [concat [widened_shapes $accepted $key] [fill_shapes $fills $key]]
      foreach notch [notches $net $layer $wide [concat $extra [lmap fill $key_fills {list [lindex $fill 0] {*}[lindex $fill 1] $net fill}]]] {
        lassign $notch reason gap_box
        lassign [conflicts $net $layer $gap_box $extra] found - blockers blocked
        if {$fill_notches && ([llength $found] == 0 || ($::reroute_blockers && !$blocked))} {
          lappend key_fills [list $layer $gap_box]
          if {[llength $blockers]} {
            dict set reroute $key [lsort -unique [concat [expr {[dict exists $reroute $key] ? [dict get $reroute $key] : {}}] $blockers]]
          }
        } else {
          lappend reasons "[um_box $wide]: $reason"
        }
      }
    }
    if {[llength $reasons]} {
      dict set skipped_reasons $key $reasons
      dict unset accepted $key
      dict unset reroute $key
      set dropped 1
      break
    }
    if {[llength $key_fills]} {
      dict set fills $key $key_fills
    }
  }
}

set widened 0
set skipped 0
set close 0
set patch_count 0
dict for {key segments} $candidates {
  lassign $key net path_index
  set layer [lindex $segments 0 0]
  if {[dict exists $skipped_reasons $key]} {
    incr skipped [llength $segments]
    puts "skipped: [$net getName] [$layer getName] [join [lmap segment $segments {um_box [lindex $segment 1]}] {, }]"
    foreach reason [dict get $skipped_reasons $key] {
      puts "  $reason"
    }
    continue
  }
  set records [dict get $records_of $net]
  if {[dict exists $flush $key]} {
    # Only the extensions of this path's points come from the flush variant.
    set variant [dict get $flush $key]
    for {set index [expr {$path_index + 1}]} {$index < [llength $records] && [lindex $records $index 0] ne "start"} {incr index} {
      if {[lindex $records $index 0] eq "point"} {
        lset records $index 3 [lindex $variant $index 3]
      }
    }
  }
  lset records $path_index 5 [$rule getLayerRule [lindex $records $path_index 2]]
  # The detailed router reads a routed path at its layer's default width whatever its rule, but it
  # reads a rectangle as drawn. Ahead of the round's routing each widened segment is also drawn as a
  # rectangle, so that the router keeps the other nets clear of the whole width.
  if {$trunk_widen_inline} {
    set type [lindex $records $path_index 3]
    foreach segment $segments {
      lassign [lindex $segment 2] x0 y0 x1 y1
      lappend records [list start PATH [lindex $segment 0] $type "" NULL] \
        [list point $x0 $y0 "" 0 patch[incr ::patch_count]] [list rect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
  }
  dict set records_of $net $records
  dict set changed $net 1
  if {[dict exists $reroute $key]} {
    puts "to route again for [$net getName]: [join [lmap other [dict get $reroute $key] {$other getName}] {, }]"
  }
  foreach segment $segments {
    incr widened
    lassign $segment layer narrow wide
    lassign [lindex [conflicts $net $layer $wide [widened_shapes $accepted $key]] 1] gap owner
    set rule_spacing [[$rule getLayerRule $layer] getSpacing]
    set note ", no other shape within [um $::reach] um"
    if {$gap ne ""} {
      set note ", nearest [um $gap] um to $owner"
    }
    if {$gap ne "" && $gap < $rule_spacing} {
      incr close
      append note ", under the rule's [um $rule_spacing] um"
    }
    puts "widened: [$net getName] [$layer getName] [um_box $narrow] to [um_box $wide]$note"
  }
}

# Each fill is a path of its own: one point at the box's lower left corner and the box as a rectangle.
set fill_count 0
dict for {key boxes} $fills {
  lassign $key net path_index
  set records [dict get $records_of $net]
  set type [lindex $records $path_index 3]
  foreach fill $boxes {
    lassign $fill layer box
    lassign $box x0 y0 x1 y1
    lappend records [list start PATH $layer $type "" NULL] [list point $x0 $y0 "" 0 fill[incr fill_count]] \
      [list rect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    puts "notch filled: [$net getName] [$layer getName] [um_box $box]"
  }
  dict set records_of $net $records
  dict set changed $net 1
}
puts "trunk widening: $fill_count notches filled"

# ENCODE
# Each changed wire is written again and read back, and must give the same records with the new rules.
dict for {net value} $changed {
  set records [dict get $records_of $net]
  encode_wire $net $records
  set check [read_wire [$net getWire]]
  set strip {{records} {lmap record $records {
    switch [lindex $record 0] {
      start { lreplace $record 4 4 }
      point - via { lrange $record 0 end-1 }
      default { set record }
    }
  }}}
  set written [apply $strip $records]
  set read [apply $strip $check]
  # The encoder may split a path where a via takes it to another layer under a rule; such a wire is
  # accepted when it draws the same shapes.
  set same_shapes [expr {[lsort [lmap shape [wire_shapes $records] {lrange $shape 0 5}]]
                         eq [lsort [lmap shape [wire_shapes $check] {lrange $shape 0 5}]]}]
  if {$written ne $read && !$same_shapes} {
    set at 0
    while {$at < [llength $written] && [lindex $written $at] eq [lindex $read $at]} {
      incr at
    }
    utl::error FLW 985 "net [$net getName]: the wire read back differs from the one written at record $at\
      of [llength $written] (read [llength $read]): written {[lindex $written $at]}, read {[lindex $read $at]}"
  }
}
puts "trunk widening: $widened segments widened in [dict size $changed] nets, $skipped skipped, $close widened under the rule's spacing"

# ROUTE THE BLOCKING NETS AGAIN
# Signal wires that stood too close to a tapered segment are taken out and routed again from their
# global routes, around the widened trunk. The trunk's wires must come out of the router unchanged.
set blockers [lsort -unique [concat {*}[dict values $reroute]]]
if {[llength $blockers]} {
  set trunk_records {}
  foreach net $trunk {
    dict set trunk_records $net [read_wire [$net getWire]]
  }
  foreach net $blockers {
    odb::dbWire_destroy [$net getWire]
    puts "route again: [$net getName]"
  }
  source $::env(FASTROUTE_TCL)
  set route_args [list -output_drc $::env(REPORTS_DIR)/trunk_widen_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$route_args
  foreach net $blockers {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 988 "net [$net getName] was not routed again"
    }
  }
  foreach net $trunk {
    if {[read_wire [$net getWire]] ne [dict get $trunk_records $net]} {
      utl::error FLW 989 "the router changed the trunk net [$net getName]"
    }
  }
  set drc_report $::env(REPORTS_DIR)/trunk_widen_drc.rpt
  if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 990 "routing violations after the blocking nets were routed again, see trunk_widen_drc.rpt"
  }
}
puts "trunk widening: [llength $blockers] blocking nets routed again"

if {$trunk_widen_inline} {
  return
}

# ANTENNAS
# Wider metal adds area to the trunk's antenna ratios. Nothing is repaired here: a violation is
# reported for the next routed pass.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/trunk_widen_antennas.log]
puts "antenna check after widening: $antenna_nets nets in violation"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The repair stages write their constraints beside their database as 6_1_fill.sdc.
file copy -force [file join [file dirname $::env(ECO_SOURCE_DB)] 6_1_fill.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
