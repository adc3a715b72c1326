# Targeted repair on the routed database. Only the nets whose pins change are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)

# ABSTRACTS
# Hardened blocks take the abstracts named in ECO_ABSTRACTS in place of those the layout was made on.
# Each is read as a library of its own, and the old library goes once no cell uses it.
foreach lef [expr {[info exists ::env(ECO_ABSTRACTS)] ? $::env(ECO_ABSTRACTS) : ""}] {
  set copy $::env(OBJECTS_DIR)/[file rootname [file tail $lef]]_current.lef
  file copy -force $lef $copy
  read_lef -library $copy
  set db [ord::get_db]
  set library [$db findLib [file rootname [file tail $copy]]]
  foreach master [$library getMasters] {
    foreach inst [[ord::get_db_block] getInsts] {
      set old [$inst getMaster]
      if {[$old getName] eq [$master getName] && $old ne $master} {
        set old_library [$old getLib]
        if {![$inst swapMaster $master]} {
          utl::error FLW 954 "[$inst getName] cannot take the abstract in $lef"
        }
        puts "ECO [$inst getName] takes [$master getName] from $lef"
      }
    }
  }
  if {[info exists old_library] && [llength [$old_library getMasters]] == 1} {
    odb::dbLib_destroy $old_library
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
# Declared before any report: declared later, it stopped report_check_types (STA-0161, run beam-9 patch).
define_process_corner -ext_model_index 0 X

# PARASITICS
# The source stage's own extraction, at sign-off's capacitance units. An extraction in this session
# would drop the router's minimum-area patches from the wires that are kept (run beam-9).
proc eco_read_parasitics {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
eco_read_parasitics $::env(ECO_SOURCE_SPEF)

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
eco_report "before repair"

# Violations of one kind in the report_check_types form: pin, limit, value, slack
proc eco_violations {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -digits 4
  set lines [split [sta::redirect_string_end] \n]
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  lsort -unique $pins
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins of every net: master, position and terminal of each, to find the nets that change
proc eco_net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [eco_net_state $net]
}
set unchanged_cells {}
foreach inst [$block getInsts] {
  dict set unchanged_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
detailed_placement
source $::env(FASTROUTE_TCL)
source $::env(COMMON_FLOW)/route_reserves.tcl
# DEF holds no global routes, and the incremental router starts from them.
set guides 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guides 1
    break
  }
}
if {!$guides} {
  global_route -allow_congestion
}
global_route -start_incremental
estimate_parasitics -placement
eco_read_parasitics $::env(ECO_SOURCE_SPEF)

# A spot in microns outside the SRAM's halo, straight out from the pin's edge
proc eco_pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set offset [expr {round(12.0 * $dbu)}]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set edges [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
  switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
    0 { set y [expr {[$box yMin] - $offset}] }
    1 { set y [expr {[$box yMax] + $offset}] }
    2 { set x [expr {[$box xMin] - $offset}] }
    3 { set x [expr {[$box xMax] + $offset}] }
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc eco_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# SRAM PINS
# SRAM pins face the channel on one edge only, and a net whose driver sits on the SRAM row's other side
# is routed round the row's end (0.3 pF, run beam-9). Such an input gets a driver beside the pin: a tie
# cell of its own where a tie drove it, else a buffer. Such an output gets a buffer beside the pin.
set sram_drivers 0
set sram_pins {}
set tie_pins {}
foreach kind {max_slew max_capacitance} {
  foreach pin_name [eco_violations $kind] {
    if {[dict exists $sram_pins $pin_name]} {
      continue
    }
    dict set sram_pins $pin_name 1
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set location [eco_pin_location $iterm]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver_master [[[$net getFirstOutput] getInst] getMaster]
      if {[string match sg13g2_tie* [$driver_master getName]]} {
        lappend tie_pins $iterm $location
      } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
          -buffer_name eco_srambuf -net_name eco_sramnet
        incr sram_drivers
        puts "ECO buffer for $pin_name at $location"
      }
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location $location \
        -buffer_name eco_srambuf -net_name eco_sramnet
      incr sram_drivers
      puts "ECO buffer after $pin_name at $location"
    }
  }
}

# Tie cells are added in the database after the resizer's edits, whose parasitics they would upset.
foreach {iterm location} $tie_pins {
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  set driver_term [[[$net getFirstOutput] getMTerm] getName]
  set tie [odb::dbInst_create $block [$driver getMaster] eco_tie_[incr sram_drivers]]
  set tie_net [odb::dbNet_create $block eco_tienet_$sram_drivers]
  $tie setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $tie setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $tie_net
  [$tie findITerm $driver_term] connect $tie_net
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  puts "ECO tie cell for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $location"
}
global_connect
puts "ECO $sram_drivers SRAM pin drivers"

estimate_parasitics -placement
eco_read_parasitics $::env(ECO_SOURCE_SPEF)

# LOADS
# A cell over its capacitance limit keeps the nearer half of its loads, and a buffer amid the farther
# half drives those. repair_design would also split the nets that count antenna diodes over the fanout
# limit of 8, which sign-off does not count, and it slowed rst_n by 0.88 ns so (run top-7 patch).
# With ECO_CAP_MARGIN_PCT set, a driver within that share of its limit counts too, and a buffer driver
# is first given the next drive strength up: sign-off read a buf_1 on a 1.1 mm net at 300.1 fF against
# its 300 fF where this stage had read it under the limit (run top-8).
proc eco_near_capacitance {margin} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 1000 -digits 4
  set lines [split [sta::redirect_string_end] \n]
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((?:MET|VIOLATED)\)$} $line -> pin limit load]
        && $load > $limit * (1.0 - $margin)} {
      lappend pins $pin
    }
  }
  lsort -unique $pins
}

set cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN_PCT)] ? $::env(ECO_CAP_MARGIN_PCT) / 100.0 : 0.0}]
set cap_pins [expr {$cap_margin > 0 ? [eco_near_capacitance $cap_margin] : [eco_violations max_capacitance]}]
set upsized 0
if {$cap_margin > 0} {
  set remaining {}
  foreach pin_name $cap_pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set inst [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
    if {$inst ne "NULL" && [regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size] && $size < 16} {
      set stronger sg13g2_buf_[expr {$size * 2}]
      replace_cell [$inst getName] $stronger
      incr upsized
      puts "ECO $pin_name: [$inst getName] to $stronger"
    } else {
      lappend remaining $pin_name
    }
  }
  set cap_pins $remaining
}
puts "ECO $upsized drivers upsized for load"
if {$upsized > 0} {
  estimate_parasitics -placement
  eco_read_parasitics $::env(ECO_SOURCE_SPEF)
}

set load_buffers 0
foreach pin_name $cap_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
    continue
  }
  lassign [eco_location $iterm] driver_x driver_y
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [eco_location $load] x y
      lappend loads [list [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] $x $y \
        [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
  }
  set far [lrange [lsort -real -index 3 $loads] [expr {[llength $loads] / 2}] end]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set location [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $far {lindex $load 0}] -location $location \
    -buffer_name eco_loadbuf -net_name eco_loadnet
  incr load_buffers
  puts "ECO buffer for [llength $far] of [llength $loads] loads of $pin_name at $location"
}
puts "ECO $load_buffers load buffers"

# SLOW DRIVERS
# A gate on a failing path whose output edge is slower than ECO_DRIVER_SLEW_NS gets a buffer beside it,
# which then sees one input: the resizer left a nor2_1 on 62 fF into a clock gate's enable at 0.80 ns
# (run beam-10), 0.028 ns short at sign-off.
set driver_buffers 0
set buffered {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_SETUP_MARGIN_NS)] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max_rise] < $::env(ECO_DRIVER_SLEW_NS)} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [dict exists $buffered [get_full_name $net]]} {
      continue
    }
    dict set buffered [get_full_name $net] 1
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_drvbuf -net_name eco_drvnet
    incr driver_buffers
    puts "ECO driver buffer on [get_full_name $net], slew [get_property $pin slew_max_rise] ns"
  }
}
puts "ECO $driver_buffers driver buffers"

# SLOW NETS
# A signal net still over its slew limit gets a buffer beside its driver, which then sees one input:
# the repair rounds left a 340 um net from an xor2_1 at 2.73 ns against a limit of 2.51 ns (run
# beam-21), off every failing path.
set slew_buffers 0
foreach pin_name [eco_violations max_slew] {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [[[$driver getInst] getMaster] isBlock]
      || [string match *slgcp* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set net_name [$net getName]
  if {[dict exists $buffered $net_name]} {
    continue
  }
  dict set buffered $net_name 1
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins $pin_name]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_slewbuf -net_name eco_slewnet
  incr slew_buffers
  puts "ECO slew buffer on $net_name, from $pin_name"
}
puts "ECO $slew_buffers slew buffers"

# TIMING
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS)

# PLACEMENT
# Only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unchanged_cells $name] && [lindex [dict get $unchanged_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTING
# A net is routed again only where its pins, or the cells that hold them, changed.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_state $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
    puts "ECO route again: $name"
  }
}
puts "ECO $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
# Nets within ANTENNA_RATIO_MARGIN percent of an antenna ratio get a diode as well.
source $::env(COMMON_FLOW)/antenna_margin.tcl
if {[repair_antennas_with_margin]} {
  detailed_route {*}$route_args
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
# Every net whole after the routes above (route_opens.tcl).
source $::env(COMMON_FLOW)/route_opens.tcl
route_opens $route_args

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Written ahead of the extraction, which drops the router's minimum-area patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/6_1_fill.spef
write_spef $spef
foreach {corner unit} {slow 1.12 fast 0.88} {
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" text]} {
    utl::error FLW 953 "$spef has no capacitance unit of 1 PF"
  }
  set out [open $::env(OBJECTS_DIR)/6_1_fill_$corner.spef w]
  puts -nonewline $out $text
  close $out
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_1_fill_$corner.spef
}
eco_report "after repair"
