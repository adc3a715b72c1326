# OPENS AFTER AN ECO ROUTE
# In the clean rebuild at ec5e836 (run top-11) the patch round's detailed route, after the antenna
# repair's diodes, left four clock trunk nets in two pieces each (a 1 mm Metal3 run of clknet_leaf_5_clk
# was gone), with no violation reported; sign-off's LVS found the opens. So after its last detailed route
# a round extracts its own wiring, lists every net whose resistor network misses one of its pins
# (scripts/spef_opens.py, the same reading that found those four), routes those nets again from scratch,
# and stops if any is still open after the second try.
# The extraction runs in a session of its own on a copy of the database: an extraction in this session
# rewrites every wire without the router's minimum-area patches, and on the patch trial of run top-11
# the final then held 6,178 Metal2, 1,248 Metal3 and 753 Metal4 minimum-area violations at sign-off.
proc route_opens_extract {round} {
  set stem [file join $::env(OBJECTS_DIR) eco_opens_$round]
  write_db $stem.odb
  set script [open $stem.tcl w]
  puts $script "read_db $stem.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $stem.spef"
  close $script
  file delete $stem.spef
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $stem.tcl >$stem.log 2>@1} message]
      || ![file exists $stem.spef]} {
    utl::error FLW 1015 "the extraction of $stem.odb failed (log $stem.log): $message"
  }
  file delete $stem.odb
  return $stem.spef
}

proc route_opens {route_args} {
  set block [ord::get_db_block]
  set script [file normalize [file join $::env(COMMON_FLOW) .. .. scripts spef_opens.py]]
  if {![file exists $script]} {
    utl::error FLW 1010 "no $script"
  }
  for {set round 0} {1} {incr round} {
    set spef [route_opens_extract $round]
    set status [catch {exec python3 $script $spef --max-list 100000} report]
    set open {}
    foreach line [split $report \n] {
      if {[regexp {^open: (\S+) in } $line -> name]} {
        lappend open $name
        puts "ECO $line"
      }
    }
    if {![regexp {spef_opens: .*: \d+ nets, (\d+) open} $report -> count] || $count != [llength $open]
        || ($status != 0 && $count == 0)} {
      utl::error FLW 1011 "spef_opens.py gave no reading of $spef: $report"
    }
    if {$count == 0} {
      utl::info FLW 1012 "route opens: none after [expr {$round}] rounds of routing again"
      return
    }
    if {$round >= 2} {
      utl::error FLW 1013 "$count nets still open after $round rounds of routing them again: [lrange $open 0 9]"
    }
    global_route -start_incremental
    foreach name $open {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1014 "open net $name is not in the database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
  }
}
