proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Stop on an error or on any warning from a reading command. A netlist or SPEF read only in part leaves
# cells unlinked or nets without wires, which looks like slack.
proc quietly {what script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} message]
  set said [sta::redirect_string_end]
  set lines [split [string trimright $said] \n]
  if {[llength $lines] > 20} {
    set lines [concat [lrange $lines 0 19] [list "... and [expr {[llength $lines] - 20}] more lines"]]
  }
  if {[string trim $said] ne ""} {
    puts [join $lines \n]
  }
  if {$code} {
    fail "$what: $message"
  }
  if {[regexp -line {^(Warning|Error).*$} $said line]} {
    fail "$what: $line"
  }
}

# INPUTS
foreach name {FLAT_ROOT FLAT_CORNER SIGNOFF_MODE FLAT_CHECKS FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_BEAM_NETLIST FLAT_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set beam_spef [expr {[info exists ::env(FLAT_BEAM_SPEF)] ? $::env(FLAT_BEAM_SPEF) : ""}]
set sdc_files [lmap file $::env(FLAT_SDC) { file join $::env(FLAT_ROOT) $file }]
foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BEAM_NETLIST) $top_spef $beam_spef $sdc_files] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# LIBRARIES AND NETLISTS
# The partition comes in as its netlist, so no Liberty view of prs_beam may be loaded.
foreach file $::env(FLAT_LIBERTY) {
  if {[catch {read_liberty $file} message]} {
    fail "read_liberty $file: $message"
  }
}
quietly "read_verilog" { read_verilog $::env(FLAT_BEAM_NETLIST) }
quietly "read_verilog" { read_verilog $::env(FLAT_TOP_NETLIST) }
quietly "link_design" { link_design prs_top }
if {[get_lib_cells -quiet */prs_beam] ne ""} {
  fail "a Liberty view of prs_beam is loaded"
}

set beams [lsort [lmap cell [get_cells -quiet -filter "ref_name == prs_beam" *] { get_full_name $cell }]]
puts "partition instances: $beams"
if {[llength $beams] != 4} {
  fail "expected four prs_beam instances in prs_top, found [llength $beams]"
}
foreach beam $beams {
  if {[llength [get_cells -quiet $beam/*]] == 0} {
    fail "$beam holds no cells: the partition netlist did not link"
  }
}

# PARASITICS
# Read before the constraints, so that the mean clock arrival they ask for sees the wires, and again
# after them, because the timer keeps a net's reduced model from before a later set_load.
# The path divider stays /. Sign-off writes a partition SPEF with divider | when its flat names hold a
# slash, and those names match the netlist's escaped names only so.
proc read_parasitics {} {
  global top_spef beam_spef beams
  if {$top_spef eq ""} return
  quietly "read_spef $top_spef" [list read_spef $top_spef]
  foreach beam $beams {
    quietly "read_spef -path $beam $beam_spef" [list read_spef -path $beam $beam_spef]
  }
}
if {($top_spef eq "") != ($beam_spef eq "")} {
  fail "give SPEF files for both levels or for neither"
}
if {$top_spef eq ""} {
  puts "no parasitics: wires count as zero"
}
read_parasitics

# CONSTRAINTS
# The SDC files are sourced from the project root in their configured order, with the mode's
# variables set, as sign-off reads them.
set ::clock_tree_built 1
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::$name $::env($name)
}
foreach name [expr {[info exists ::env(FLAT_VARIABLES)] ? $::env(FLAT_VARIABLES) : ""}] {
  set ::$name $::env($name)
}
# PORT BUDGET REFERENCE
# The top's sign-off times its ports from the register nearest its own mean clock arrival. The same
# register is named here, from that sign-off's effective constraints of this mode and corner.
set reference_file $::env(FLAT_REFERENCE_SDC)
if {![file readable $reference_file]} {
  fail "cannot read the top's effective constraints $reference_file"
} else {
  set in [open $reference_file]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      if {[info exists ::port_reference($clock)] && $::port_reference($clock) ne $pin} {
        fail "the top's sign-off names two reference registers for $clock"
      }
      set ::port_reference($clock) $pin
    }
  }
  close $in
  if {[array size ::port_reference] == 0} {
    fail "no reference register in $reference_file"
  }
}
# PARTITION PORTS AS ENDPOINTS
# The top's constraints end some exceptions at a partition's ports, which are cell pins in the top's
# own view and hierarchical pins here, where no path ends and the timer warns and ignores them. They
# are left out of an exception's -to list, so the warning check stays on every other line; the
# registers behind them are in all_registers here.
proc flat_leaf_objects {objects} {
  set kept {}
  foreach object $objects {
    if {[catch {get_property $object is_hierarchical} hierarchical] || !$hierarchical} {
      lappend kept $object
    }
  }
  return $kept
}
proc flat_exception {command args} {
  set to [lsearch -exact $args -to]
  if {$to >= 0 && $to + 1 < [llength $args]} {
    lset args [expr {$to + 1}] [flat_leaf_objects [lindex $args [expr {$to + 1}]]]
  }
  uplevel 1 [linsert $args 0 $command]
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command flat_$command
  interp alias {} $command {} flat_exception flat_$command
}

set here [pwd]
cd $::env(FLAT_ROOT)
foreach file $sdc_files {
  quietly $file [list source $file]
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
# The timer stops (SIGSEGV) on an arrival query at a reference pin, so only the name is printed.
foreach clock [lsort [array names ::port_reference]] {
  puts "REFERENCE $mode $corner $clock $::port_reference($clock)"
}

# ANNOTATION
# Every loaded net must carry the parasitics of one of the files: a name that did not match leaves
# its net without wires. Drivers of nets with nothing else on them (dummy clock loads, unused port
# bits) are listed too and pass.
if {$top_spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set said [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $said -> listed] || ![regexp {Found (\d+) partially unannotated drivers} $said -> partial]} {
    fail "cannot read the annotation report"
  }
  set listing 0
  set unloaded 0
  set loaded {}
  foreach line [split $said \n] {
    set name [string trim $line]
    if {[regexp {^Found} $name]} {
      set listing [regexp {^Found \d+ unannotated} $name]
      continue
    }
    if {!$listing || $name eq ""} continue
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || $net eq "NULL"} {
      incr unloaded
    } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  puts "annotation: [llength $loaded] loaded drivers without parasitics, $partial partly annotated, $unloaded without loads"
  if {[llength $loaded] + $partial > 0} {
    puts "  [join [lrange $loaded 0 9] "\n  "]"
    fail "[llength $loaded] loaded drivers without parasitics and $partial partly annotated"
  }
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set said [sta::redirect_string_end]
set unconstrained 0
if {[string match *unconstrained* $said] && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $said -> unconstrained]} {
  fail "cannot read the check_setup report: [lindex [split $said \n] 0]"
}
puts "UNCONSTRAINED $mode $corner $unconstrained"
if {$unconstrained > 0} {
  puts [join [lrange [split [string trimright $said] \n] 0 10] \n]
}

# SLACK
# One RESULT line a check and its worst three paths, each endpoint's worst only, for the driver.
foreach check $::env(FLAT_CHECKS) {
  set side [dict get {setup max hold min} $check]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set ends [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  set ranked {}
  foreach end $ends {
    set path [$end path]
    lappend ranked [list [sta::time_sta_ui [$end slack]] [get_full_name [[$path start_path] pin]] \
      [get_full_name [$end pin]]]
  }
  if {[llength $ranked] == 0} {
    fail "$check: no constrained path found"
  }
  puts [format "RESULT %s %s %s %.3f %.3f" $mode $corner $check $worst $total]
  set rank 0
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
    lassign $entry slack from to
    puts [format "PATH %s %s %s %d %.3f %s -> %s" $mode $corner $check [incr rank] $slack $from $to]
  }
  if {$check eq "setup"} {
    report_checks -path_delay max -format full_clock_expanded -digits 3
  } else {
    report_checks -path_delay min -format full_clock_expanded -digits 3
  }
}

# CLOCK ARRIVALS
# The spread of each clock at the registers, clock gates and SRAMs of each level, for the clocking
# record. A falling-edge register reads half a period later. The reference
# registers are left out, since an arrival query there stops the timer.
set references [lmap clock [array names ::port_reference] { set ::port_reference($clock) }]
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {$name in $references} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    set kind sram
  } elseif {[string match sg13g2_*lgcp* $cell]} {
    set kind gate
  } else {
    set kind register
  }
  set level top
  foreach beam $beams {
    if {[string match $beam/* $name]} {
      set level $beam
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
  foreach clock [get_property $pin clocks] {
    dict lappend groups "[get_name $clock] $level $kind" $arrival
  }
}
foreach group [lsort [dict keys $groups]] {
  set arrivals [dict get $groups $group]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "CLOCK %s %s %s %d %.3f %.3f %.3f" $mode $corner $group [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
