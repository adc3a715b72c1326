# CLOCK TRUNK
# Every net from the clk port to a partition's clk pin gets twice the minimum width and spacing, so
# the trunk's long runs across the north strip keep their slew and stay clear of crosstalk.
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -spacing {Metal2:TopMetal1 *2} -width {Metal2:TopMetal1 *2}
}

set block [ord::get_db_block]
set trunk {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "prs_beam"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  while {1} {
    if {$net eq "NULL"} {
      utl::error FLW 950 "[$inst getName]/clk: the clock trunk is broken"
    }
    if {[lsearch -exact $trunk $net] < 0} {
      lappend trunk $net
    }
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 951 "net [$net getName] on the clock trunk has no driver"
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 952 "clock trunk: [llength $trunk] nets with the double-width rule"

