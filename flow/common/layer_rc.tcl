# Sign-off extracts every corner with the kit's rules and reads the slow corner with 12% more
# capacitance and the fast corner with 12% less. The flow's estimates follow, so each repair aims at
# the figures sign-off will read.
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {[regexp {^set_(layer|wire)_rc (.*)-capacitance (\S+)(.*)$} $line -> kind head capacitance tail]} {
      set_${kind}_rc -corner $corner {*}$head -capacitance [expr {$capacitance * $scale}] {*}$tail
    }
  }
}
