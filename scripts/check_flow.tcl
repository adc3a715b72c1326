set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# INPUTS
foreach name {CHECK_ODB CHECK_SDC SIGNOFF_MODE PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# Every name in an object query of the SDC must match something: one that matches nothing is an error here.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [format {
    set options [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
      if {[llength [::unchecked_%1$s {*}$options $pattern]] == 0} {
        error "%1$s $pattern matches nothing"
      }
    }
    return [::unchecked_%1$s {*}$args]
  } $command]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "$::env(SIGNOFF_MODE) constraints: $message"
}

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [file join [file dirname $::env(CHECK_ODB)] check_setup_$::env(SIGNOFF_MODE).txt]
check_setup -verbose > $report
set file [open $report]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  fail "$::env(SIGNOFF_MODE) check_setup:\n$findings"
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} violations] || $violations > 0} {
  fail "check_placement: $violations"
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [$pin getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    fail "supply net [$net getName]: $message"
  }
}

if {[llength $failures]} {
  puts "check_flow: $::env(SIGNOFF_MODE): [llength $failures] failures"
  exit 1
}
puts "check_flow: $::env(SIGNOFF_MODE): pass"
