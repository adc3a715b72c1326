# DERATE
# write_timing_model leaves the constraints' 5% derate out: flat timing read 0.163 ns less setup into an
# ingress register than the top did through the view (runs beam-9 and top-7 final). Each input's setup
# and hold constraints take the difference of its worst slack with and without the derate.
set inputs {}
foreach port [all_inputs] {
  if {[llength [get_clocks -quiet [get_full_name $port]]] == 0} {
    lappend inputs $port
  }
}
proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}
set derated [port_slacks $inputs]
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}
set nominal [port_slacks $inputs]
set added {}
dict for {name slacks} $derated {
  lassign $slacks derated_setup derated_hold
  lassign [dict get $nominal $name] nominal_setup nominal_hold
  set setup 0.0
  set hold 0.0
  if {[finite $derated_setup] && [finite $nominal_setup]} {
    set setup [expr {max(0.0, $nominal_setup - $derated_setup)}]
  }
  if {[finite $derated_hold] && [finite $nominal_hold]} {
    set hold [expr {max(0.0, $nominal_hold - $derated_hold)}]
  }
  dict set added $name [list $setup $hold]
}

set in [open $view]
set lines [split [read $in] \n]
close $in
set pin ""
set kind ""
set patched 0
set largest {0.0 0.0}
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    set kind ""
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_rising} $line -> kind]} {
  } elseif {$kind ne "" && [dict exists $added $pin]
            && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
    lassign [dict get $added $pin] setup hold
    set delta [expr {$kind eq "setup" ? $setup : $hold}]
    set line [format "%s%.5f%s" $head [expr {$value + $delta}] $tail]
    incr patched
    set largest [list [expr {max([lindex $largest 0], $setup)}] [expr {max([lindex $largest 1], $hold)}]]
  }
  lappend out $line
}
if {$patched == 0} {
  error "$view: no setup or hold constraint of an input found to derate"
}
set file [open $view w]
puts -nonewline $file [join $out \n]
close $file
puts [format "derate: %d constraints of %d inputs in %s, setup up to +%.3f ns, hold up to +%.3f ns" \
  $patched [dict size $added] $view {*}$largest]
