# Post-route repair on the routed database, with the kit's extraction in place of the flow's estimates.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)

# CONSTRAINTS
# The port budgets count from the built tree, as at the tree step.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# EXTRACTION
# Sign-off reads the slow corner with 12% more capacitance and the fast one with 12% less, as the
# SPEF's capacitance unit. The repair sees the same.
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set in [open $spef]
    set out [open $::env(OBJECTS_DIR)/${name}_$corner.spef w]
    set text [read $in]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" text]} {
      utl::error FLW 941 "$spef has no capacitance unit of 1 PF"
    }
    puts -nonewline $out $text
    close $in
    close $out
    read_spef -corner $corner $::env(OBJECTS_DIR)/${name}_$corner.spef
  }
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

eco_extract 6_0_eco
eco_report "before repair"

set block [ord::get_db_block]
# Master, position and pin connections of every cell, to find what the repair touched
proc eco_cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] [$inst getLocation] $pins
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_cell_state $inst]
}

remove_fillers
# Builds the placer's grid, which the resizer uses to legalize each buffer it adds.
detailed_placement
source $::env(FASTROUTE_TCL)
source $::env(COMMON_FLOW)/route_reserves.tcl
global_route -start_incremental

# The resizer estimates the nets it changes from their placement; every other net keeps its extracted
# parasitics. Estimates from the global routes stopped the second round on a net whose route missed a
# pin (RSZ-0074, run beam-9).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco_$corner.spef
}

# Edits of one level ahead of the repair, such as the top's clock balance
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
  source $::env(ECO_PRE_REPAIR_TCL)
}

# CLOCK SINKS
# Clock nets whose sinks sit in another SRAM channel than their buffer are routed round the SRAM rows'
# ends, up to 1.8 mm for 200 um (run beam-8), and their sinks see 0.5 to 0.65 ns of slew. Each such
# group of sinks gets a buffer of its own beside it, so the long wire drives one input.
set clock_slew_limit [expr {$::env(ECO_CLOCK_SLEW_NS) + 0}]
set cluster_radius 60.0
set dbu [$block getDbUnitsPerMicron]
set clock_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] > $clock_slew_limit} {
    set net [get_nets -of_objects $pin]
    dict set clock_nets [get_full_name $net] $net
  }
}

# A buffer amid the sinks adds a stage to them, 0.17 ns that the port registers' skew limit cannot
# spare (run beam-9), so each such net's own driver first takes the strongest buffer, and only sinks
# still over the limit get a buffer of their own.
set strongest [[ord::get_db] findMaster sg13g2_buf_16]
dict for {net_name net} $clock_nets {
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {[$db_net getNonDefaultRule] ne "NULL" || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_[0-9]+$} $master] && $master ne [$strongest getName]} {
    $inst swapMaster $strongest
    puts "ECO clock driver [$inst getName] on $net_name: $master to [$strongest getName]"
  }
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco_$corner.spef
}

set clock_buffers 0
dict for {net_name net} $clock_nets {
  # The top's trunk keeps its wide rule and its own buffers
  if {[[sta::sta_to_db_net $net] getNonDefaultRule] ne "NULL"} {
    continue
  }
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [get_property $pin slew_max_rise]]
  }
  while {[llength $sinks] > 0} {
    set seed [lindex $sinks 0]
    set group {}
    set rest {}
    foreach sink $sinks {
      set distance [expr {abs([lindex $sink 1] - [lindex $seed 1]) + abs([lindex $sink 2] - [lindex $seed 2])}]
      if {$distance <= $cluster_radius} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set worst 0.0
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach sink $group {
      set worst [expr {max($worst, [lindex $sink 3])}]
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
      lappend pins [lindex $sink 0]
    }
    if {$worst <= $clock_slew_limit} {
      continue
    }
    set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name eco_clkbuf -net_name eco_clknet
    incr clock_buffers
    puts "ECO clock buffer on $net_name for [llength $pins] sinks at $location, worst slew $worst ns"
  }
}
foreach net [$block getNets] {
  if {[string match eco_clknet* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# CLOCK FANOUT
# The library's fanout limit of 8 binds clock nets too. A net over it has its sinks split by position
# into groups of up to 8, each behind a buffer of its own, so every sink gains the same stage.
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK" || [llength [$db_net getBTerms]] > 0
      || [$db_net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      lassign [$inst getLocation] x y
      lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  if {[llength $sinks] <= 8} {
    continue
  }
  set groups [expr {([llength $sinks] + 7) / 8}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  set sinks [lsort -real -index 1 $sinks]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set group [lrange $sinks $first [expr {$first + $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap sink $group {lindex $sink 0}] -location $location \
      -buffer_name eco_clkbuf -net_name eco_clknet
    incr clock_buffers
  }
  puts "ECO clock net [get_full_name $net] split into $groups groups"
}
foreach net [$block getNets] {
  if {[string match eco_clknet* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "ECO $clock_buffers clock buffers"

# DATA NETS
repair_design -slew_margin $::env(ECO_DESIGN_MARGIN_PCT) -cap_margin $::env(ECO_DESIGN_MARGIN_PCT)

# Nets routed round an SRAM row's end carry 200 to 300 fF from a two-input gate, and the resizer's
# rebuffering gives up on them (RSZ-0075, run beam-8). Each such net on a failing path gets a
# buffer beside its driver, which then sees one input.
set driver_buffers 0
set buffered {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  if {[get_property $path_end slack] >= 0} {
    continue
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max_rise] < $::env(ECO_DRIVER_SLEW_NS)} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [dict exists $buffered $net_name]} {
      continue
    }
    dict set buffered $net_name 1
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_drvbuf -net_name eco_drvnet
    incr driver_buffers
    puts "ECO driver buffer on $net_name, slew [get_property $pin slew_max_rise] ns"
  }
}
puts "ECO $driver_buffers driver buffers"
# The incremental global router cannot follow a removed buffer: the first round of the clean rebuild
# stopped on the net that a removal joined (GRT-0703). Routes are kept, so buffers stay.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS)

# Edits of one level after the repair, such as the partition's scan-enable sizing
if {[info exists ::env(ECO_POST_REPAIR_TCL)] && $::env(ECO_POST_REPAIR_TCL) ne ""} {
  source $::env(ECO_POST_REPAIR_TCL)
}

# PLACEMENT
# Only new and resized cells move: the rest stay locked while the placer legalizes them.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
      || [lindex [dict get $before $name] 2] ne [lindex [eco_cell_state $inst] 2]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
puts "ECO [dict size $changed] new, resized or reconnected cells"

# ROUTING
# The detailed router cannot take up the existing wires: kept, they read as 300,000 violations after
# its first pass, and its own jogs at the ports stop it (DRT-1010, run beam-8). Every signal net is
# routed again from the global routes, which keep their paths except where a pin changed.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# A level may route some nets ahead of the rest (ECO_PRE_ROUTE_TCL, with route_args): the router then
# keeps their wires and routes the others around them.
if {[info exists ::env(ECO_PRE_ROUTE_TCL)] && $::env(ECO_PRE_ROUTE_TCL) ne ""} {
  source $::env(ECO_PRE_ROUTE_TCL)
}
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

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# A database written after extraction lost the router's minimum-area patches, so it is written first
# (run beam-9: 9,692 minimum-area violations at sign-off otherwise).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
eco_extract 6_1_fill
eco_report "after repair"
