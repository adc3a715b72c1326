set block [ord::get_db_block]

proc scan_flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose output feeds only the data input of one other flop may be a synchronizer's first stage,
# and a chain must never end there.
proc scan_feeds_one_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  return [expr {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL"
                && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

proc scan_output_net {block inst name} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block $name]
  }
  return [$pin getNet]
}

# CHAINS
# The caller has placed the cells and names the chains of each clock in scan_chains (clock name to chain
# numbers). Only flops on the rising edge of one clock are chained: a falling-edge flop stays off the chains,
# and the check at the end stops the flow, since it would need a lockup latch or its own chain.
dict for {clock chains} $scan_chains {
  set flops {}
  foreach register [all_registers -rise_clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops [list $inst {*}[scan_flop_centre $inst]]
    }
  }
  set count [llength $chains]
  set flops [lsort -integer -index 1 $flops]
  utl::info FLW 930 "scan: [llength $flops] flops of $clock in $count chains"

  # Each chain takes an upright strip with its share of the flops, runs south along the west half of the strip
  # and back north along the east half, so it starts and ends near the scan ports on the north edge.
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * [llength $flops] / $count}] \
      [expr {($chain + 1) * [llength $flops] / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -index 2 [lrange $strip $half end]]]
    set order [lmap item $order { lindex $item 0 }]

    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [scan_feeds_one_flop [lindex $order $last]]} { incr last -1 }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set number [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set net [$scan_in getNet]
    set index 0
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [scan_output_net $block $inst "scan_chain${number}_$index"]
      incr index
    }

    # The RTL ties scan_out low until insertion: drop the tie and drive the port from the last flop.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
    $scan_out connect $net
    utl::info FLW 931 "scan: chain $number of $clock has [llength $order] flops"
  }
}

foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    utl::error FLW 932 "scan: [$inst getName] is on no chain"
  }
}
