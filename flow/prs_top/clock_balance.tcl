# CLOCK BALANCE
# The tree builder balances the top's registers against the partitions with its own delay estimates.
# It left them 0.6 ns after the partitions' registers (run top-7 final: a mean of 4.03 ns against 3.2 to
# 3.6 ns), and the partitions' clk pins 0.42 ns apart. Both are corrected here on the placed tree, before
# the trunk takes its rule: the earlier partitions get buffers in front of their clk pins up to the
# latest one's arrival, and each branch that clocks only top registers is moved to that arrival plus the
# partitions' insertion delay from the slow view. A branch moves by buffers taken out of the delay
# chain at its head, or added there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::balance_buffer sg13g2_buf_16
set ::balance_clock clk
set balance_tolerance 0.06

# INSERTION DELAY OF THE PARTITION
# The slow view's max_clock_tree_path of its clk pin, the mean of rise and fall.
set view ""
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  if {[string match *prs_beam_slow.lib $lib]} {
    set view $lib
  }
}
if {$view eq ""} {
  utl::error FLW 960 "no slow view of prs_beam among ADDITIONAL_SLOW_LIBS"
}
set view_file [open $view]
set view_text [read $view_file]
close $view_file
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\);} \
      $view_text -> view_rise view_fall]} {
  utl::error FLW 961 "$view has no max_clock_tree_path of its clk pin"
}
set insertion [expr {($view_rise + $view_fall) / 2.0}]
utl::info FLW 962 "partition insertion delay [format %.3f $insertion] ns (slow view)"

proc balance_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    utl::error FLW 963 "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

# Clock input of a buffer or clock gate
proc balance_input {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    return $clock_pin
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Driving cell of an instance's clock input, or nothing at the port
proc balance_parent {inst} {
  set iterm [balance_input $inst]
  if {$iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# Cells from the clock port down to the cell that drives an iterm
proc balance_path {iterm} {
  set path {}
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
    return $path
  }
  set inst [$driver getInst]
  while {$inst ne ""} {
    set path [linsert $path 0 $inst]
    set inst [balance_parent $inst]
  }
  return $path
}

proc balance_is_buffer {inst} {
  regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]
}

# Loads of a cell's output net
proc balance_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    }
  }
  return {}
}

# A chain of k buffers in front of a set of load pins, placed at a location in microns
proc balance_insert {loads count location} {
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $::balance_buffer -load_pins $loads -location $location \
      -buffer_name balancebuf -net_name balancenet
    set net [get_nets -of_objects [lindex $loads 0]]
    [sta::sta_to_db_net $net] setSigType CLOCK
  }
}

# remove_buffers with no name strips every buffer, the tree too, so it always gets exactly one.
proc balance_bypass {inst} {
  set name [$inst getName]
  if {$name eq ""} {
    utl::error FLW 969 "a buffer to remove has no name"
  }
  remove_buffers $name
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 970 "clock buffer $name was not removed"
  }
}

# SINKS
set ::balance_partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "prs_beam"} {
    lappend ::balance_partitions $inst
  }
}
if {[llength $::balance_partitions] == 0} {
  utl::error FLW 964 "no partition to balance against"
}

proc balance_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $::balance_clock} {
      lappend registers $clock_pin
    }
  }
  return $registers
}

# Parasitics after each edit: placement estimates in the tree step. The repair round defines its own.
if {[info commands balance_parasitics] eq ""} {
  proc balance_parasitics {} {
    estimate_parasitics -placement
  }
}

proc balance_report {label} {
  balance_parasitics
  set arrivals {}
  foreach inst $::balance_partitions {
    lappend arrivals [balance_arrival [get_pins [$inst getName]/clk]]
  }
  set sum 0.0
  set low 1e9
  set high -1e9
  set registers [balance_registers]
  foreach iterm $registers {
    set arrival [balance_arrival [get_pins [[$iterm getInst] getName]/CLK]]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  set mean [expr {$sum / [llength $registers]}]
  utl::info FLW 965 "clock balance $label: partition clk pins [join [lmap a $arrivals {format %.3f $a}] { }] ns,\
    top registers [llength $registers] at [format %.3f $low] to [format %.3f $high] ns, mean [format %.3f $mean] ns"
  return [list $arrivals $mean]
}

lassign [balance_report "as built"] arrivals mean

# CLOCK PIN CORRIDORS
# The trunk's last cells stand one a row in the corridor above each partition's clk pin (floorplan.tcl),
# fixed, with the midpoint of their input and output pins over the pin, so that every trunk wire there
# runs at full width clear of signal wires. The cell that drives the pin has its output over the pin, so
# the drop runs straight down.
set ::balance_corridor_half [expr {round($::env(TOP_CLK_CORRIDOR_HALF_WIDTH) * $dbu)}]

proc balance_pin_centre {master pin_name} {
  set box [[$master findMTerm $pin_name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc balance_corridor_rows {partition} {
  lassign [[$partition findITerm clk] getAvgXY] found clk_x clk_y
  set half $::balance_corridor_half
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [[$partition getBBox] yMax] && [$box xMin] <= $clk_x - $half && [$box xMax] >= $clk_x + $half} {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
}

proc balance_corridor_place {inst partition slot} {
  lassign [[$partition findITerm clk] getAvgXY] found clk_x clk_y
  set rows [balance_corridor_rows $partition]
  if {$slot >= min([llength $rows], $::env(TOP_CLK_CORRIDOR_ROWS))} {
    utl::error FLW 974 "[$partition getName]: the clk corridor has no row for trunk cell $slot"
  }
  set row [lindex $rows $slot]
  set master [$inst getMaster]
  set output [lindex [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]} }] 0]
  set output_x [balance_pin_centre $master $output]
  if {$slot == 0} {
    set offset $output_x
  } else {
    set offset [expr {($output_x + [balance_pin_centre $master A]) / 2}]
  }
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + round(($clk_x - $offset - $origin) / double($site)) * $site}]
  if {$x < $clk_x - $::balance_corridor_half || $x + [$master getWidth] > $clk_x + $::balance_corridor_half} {
    utl::error FLW 975 "[$inst getName] ([$master getName]) does not fit the clk corridor of [$partition getName]"
  }
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# The corridor's blockage is cut again around the trunk cells in it, since the placer takes a cell on
# blocked sites for one outside the rows (DPL-0004).
proc balance_corridor_blockages {partition} {
  set block [ord::get_db_block]
  lassign [[$partition findITerm clk] getAvgXY] found clk_x clk_y
  set x0 [expr {$clk_x - $::balance_corridor_half}]
  set x1 [expr {$clk_x + $::balance_corridor_half}]
  set top [[$partition getBBox] yMax]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $top} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set rows [lrange [balance_corridor_rows $partition] 0 [expr {$::env(TOP_CLK_CORRIDOR_ROWS) - 1}]]
  set row_top [[[lindex $rows end] getBBox] yMax]
  odb::dbBlockage_create $block $x0 $top $x1 [[[lindex $rows 0] getBBox] yMin]
  foreach row $rows {
    set y0 [[$row getBBox] yMin]
    set y1 [[$row getBBox] yMax]
    set free [list $x0 $x1]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[string match {balancebuf*} [$inst getName]] && [$box yMin] == $y0
          && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
        set free [list [lindex $free 0] [$box xMin] [$box xMax] [lindex $free end]]
      }
    }
    foreach {left right} $free {
      if {$right > $left} {
        odb::dbBlockage_create $block $left $y0 $right $y1
      }
    }
  }
}

# Cells of a partition's corridor, from the one that drives its clk pin up the trunk. A cell is known by
# its place, since a repair can leave it PLACED (run top-16: a buf_1 of the tree step was PLACED on the
# routed top, and the next cell went onto its row), and it is set FIRM again.
proc balance_corridor_cells {partition} {
  lassign [[$partition findITerm clk] getAvgXY] found clk_x clk_y
  set rows [balance_corridor_rows $partition]
  set top [[[lindex $rows [expr {min([llength $rows], $::env(TOP_CLK_CORRIDOR_ROWS)) - 1}]] getBBox] yMax]
  set cells {}
  set net [[$partition findITerm clk] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set inst [$driver getInst]
    set box [$inst getBBox]
    if {![string match {balancebuf*} [$inst getName]] || [$box xMin] < $clk_x - $::balance_corridor_half
        || [$box xMax] > $clk_x + $::balance_corridor_half || [$box yMin] < [[$partition getBBox] yMax]
        || [$box yMax] > $top} {
      break
    }
    $inst setPlacementStatus FIRM
    lappend cells $inst
    set net [[balance_input $inst] getNet]
  }
  return $cells
}

# PIN DRIVERS
# Placed once, in the tree step. The routed trunk keeps them. The partition's clk pin is 0.156 pF in its
# view, which a buf_4 drives with a 0.26 ns edge at slow, so the driver is a buf_8.
foreach inst $::balance_partitions {
  if {[llength [balance_corridor_cells $inst]] == 0} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/clk] -buffer_name balancebuf \
      -net_name balancenet
    set net [[$inst findITerm clk] getNet]
    $net setSigType CLOCK
    balance_corridor_place [[$net getFirstOutput] getInst] $inst 0
    utl::info FLW 976 "[$inst getName]/clk: pin driver [[[$net getFirstOutput] getInst] getName]"
  }
}
lassign [balance_report "pin drivers"] arrivals mean

# PARTITION PINS
# Each pin more than balance_step ns before the latest one gets a cell at the head of its corridor. A
# buf_16 step is up to 0.17 ns on the routed trunk (run top-14), which left the pins 0.108 ns apart, so
# the cell's master is chosen from balance_masters, whose delays here run from about 0.08 to 0.35 ns:
# the one that brings the pin nearest the latest arrival, alone or with one more cell of the set, whose
# delay is taken from the same tries. Each new cell's master is tried again at the end with the others
# in place. The nets are estimated again after each try, since a swapped master drops the parasitics of
# its nets: the long net into the corridor then reads as ideal and the pin 0.2 ns early. A cell whose
# output edge is slower than balance_slew ns is passed over, to keep the clock edges sharp.
# On the routed trunk the incremental global router follows added buffers but not removed or moved
# ones (GRT-0703, second trial), so there the partitions come up to the top's registers when those are
# late, no cell is put in where the last tries show that none can bring the pin 0.01 ns nearer, and a
# cell that does not is the only one taken out again.
set balance_step 0.04
set balance_slew 0.12
set balance_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set latest [tcl::mathfunc::max {*}$arrivals]
set insert_only [expr {[info exists ::balance_insert_only] && $::balance_insert_only}]
if {$insert_only} {
  set latest [expr {max($latest, $mean - $insertion)}]
}

# Remaining gap at a partition's pin with each master on one cell, the masters that fail the edge left out
proc balance_tries {cell pin latest masters slew_limit} {
  set tries {}
  foreach master_name $masters {
    $cell swapMaster [[ord::get_db] findMaster $master_name]
    balance_parasitics
    set remaining [expr {$latest - [balance_arrival $pin]}]
    set slew [get_property [get_pins [$cell getName]/X] slew_max_rise]
    puts "clock balance: [get_full_name $pin] with $master_name, [format %.3f $remaining] ns left, slew [format %.3f $slew] ns"
    if {$slew <= $slew_limit} {
      dict set tries $master_name $remaining
    }
  }
  return $tries
}

set least_delay {}
set new_cells {}
for {set step 0} {$step < 12} {incr step} {
  set added 0
  foreach inst $::balance_partitions arrival $arrivals {
    set gap [expr {$latest - $arrival}]
    if {$gap <= $balance_step} {
      continue
    }
    if {[dict exists $least_delay $inst] && 2 * $gap - 0.01 <= [dict get $least_delay $inst]} {
      continue
    }
    set cells [balance_corridor_cells $inst]
    set head [lindex $cells end]
    set head_input [balance_input $head]
    set pin [get_pins [$inst getName]/clk]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$head getName]/[[$head_input getMTerm] getName]] \
      -buffer_name balancebuf -net_name balancenet
    [$head_input getNet] setSigType CLOCK
    set cell [[[$head_input getNet] getFirstOutput] getInst]
    balance_corridor_place $cell $inst [llength $cells]
    set tries [balance_tries $cell $pin $latest $balance_masters $balance_slew]

    # Best master alone, or as the first of two cells
    set best ""
    dict for {master_name remaining} $tries {
      set delay [expr {$gap - $remaining}]
      if {![dict exists $least_delay $inst] || $delay < [dict get $least_delay $inst]} {
        dict set least_delay $inst $delay
      }
      set score [expr {abs($remaining)}]
      dict for {second second_remaining} $tries {
        set score [expr {min($score, abs($remaining - ($gap - $second_remaining)) + 0.01)}]
      }
      if {$best eq "" || $score < [lindex $best 1]} {
        set best [list $master_name $score $remaining]
      }
    }
    lassign $best master_name score remaining
    if {$best eq "" || abs($remaining) > $gap - 0.01 && $remaining <= $balance_step} {
      $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
      balance_parasitics
      balance_bypass $cell
      utl::info FLW 977 "[$inst getName]/clk: no cell brings it nearer than [format %.3f $gap] ns"
      continue
    }
    $cell swapMaster [[ord::get_db] findMaster $master_name]
    balance_corridor_place $cell $inst [llength $cells]
    balance_parasitics
    dict lappend new_cells $inst $cell
    utl::info FLW 966 "[$inst getName]/clk: $master_name [$cell getName] for [format %.3f $gap] ns,\
      [format %.3f $remaining] ns left"
    incr added
  }
  if {$added == 0} {
    break
  }
  lassign [balance_report "partitions, step [expr {$step + 1}]"] arrivals mean
}

# Each new cell's master once more, with the partition's other new cells in place
dict for {inst cells} $new_cells {
  set pin [get_pins [$inst getName]/clk]
  foreach cell $cells {
    set slot [lsearch -exact [balance_corridor_cells $inst] $cell]
    set kept [[$cell getMaster] getName]
    set tries [balance_tries $cell $pin $latest $balance_masters $balance_slew]
    set best $kept
    if {[dict exists $tries $kept]} {
      set best_remaining [dict get $tries $kept]
    } else {
      set best_remaining 1e9
    }
    dict for {master_name remaining} $tries {
      if {abs($remaining) < abs($best_remaining) - 0.002} {
        set best $master_name
        set best_remaining $remaining
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    balance_corridor_place $cell $inst $slot
    balance_parasitics
    utl::info FLW 978 "[$inst getName]/clk: [$cell getName] $kept -> $best, [format %.3f $best_remaining] ns left"
  }
}

foreach inst $::balance_partitions {
  balance_corridor_blockages $inst
}
lassign [balance_report "partitions equal"] arrivals mean

# TOP REGISTER BRANCHES
# A node is shared when a partition or an SRAM hangs below it. A branch that clocks only top registers
# starts at an unshared node whose parent is shared or the port.
for {set round 0} {$round < 3} {incr round} {
  set target [expr {[tcl::mathfunc::max {*}$arrivals] + $insertion}]
  set shared {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        foreach node [balance_path $iterm] {
          dict set shared $node 1
        }
      }
    }
  }
  set branches {}
  foreach iterm [balance_registers] {
    set path [balance_path $iterm]
    set root ""
    foreach node $path {
      if {![dict exists $shared $node]} {
        set root $node
        break
      }
    }
    if {$root eq ""} {
      continue
    }
    dict lappend branches $root [balance_arrival [get_pins [[$iterm getInst] getName]/CLK]]
  }
  set moved 0
  dict for {root branch_arrivals} $branches {
    set branch_sum 0.0
    foreach arrival $branch_arrivals {
      set branch_sum [expr {$branch_sum + $arrival}]
    }
    set branch_mean [expr {$branch_sum / [llength $branch_arrivals]}]
    set offset [expr {$branch_mean - $target}]
    if {abs($offset) <= $balance_tolerance} {
      continue
    }
    set count [expr {max(1, round(abs($offset) / 0.1))}]
    if {$offset > 0 && $insert_only} {
      utl::info FLW 973 "branch of [llength $branch_arrivals] registers at [format %.3f $branch_mean] ns:\
        [format %.3f $offset] ns late, left as it is on the routed trunk"
    } elseif {$offset > 0} {
      # Buffers with one load at the branch's head
      set removed 0
      set node $root
      while {$removed < $count && [balance_is_buffer $node] && [llength [balance_loads $node]] == 1} {
        set next [[lindex [balance_loads $node] 0] getInst]
        balance_bypass $node
        incr removed
        set node $next
      }
      utl::info FLW 967 "branch of [llength $branch_arrivals] registers at [format %.3f $branch_mean] ns:\
        $removed buffers removed for [format %.3f $offset] ns"
      incr moved $removed

      # A branch that starts at a clock gate or a buffer with several loads moves up one level: its
      # head takes the clock from the input of the shared buffer that drove it.
      set parent [balance_parent $root]
      if {$removed == 0 && $offset > 0.1 && $parent ne "" && [balance_is_buffer $parent]} {
        # Through the timer's network edits, so that the estimated parasitics follow (EST-0104 after
        # an odb reconnection, run top-16's first tree step).
        set head_pin [get_pins [$root getName]/[[[balance_input $root] getMTerm] getName]]
        set upper_net [[[balance_input $parent] getNet] getName]
        disconnect_pin [get_full_name [get_nets -of_objects $head_pin]] $head_pin
        connect_pin $upper_net $head_pin
        balance_parasitics
        utl::info FLW 972 "branch of [llength $branch_arrivals] registers at [format %.3f $branch_mean] ns: head\
          [$root getName] moved above [$parent getName]"
        incr moved
      }
    } else {
      set loads [get_pins [$root getName]/[[[balance_input $root] getMTerm] getName]]
      lassign [$root getLocation] x y
      balance_insert $loads $count [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      utl::info FLW 968 "branch of [llength $branch_arrivals] registers at [format %.3f $branch_mean] ns:\
        $count buffers added for [format %.3f [expr {-$offset}]] ns"
      incr moved $count
    }
  }
  lassign [balance_report "round [expr {$round + 1}], target [format %.3f $target] ns"] arrivals mean
  if {$moved == 0} {
    break
  }
}
