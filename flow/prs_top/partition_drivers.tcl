# PARTITION INPUT DRIVERS
# A net that fans out to several partitions runs across up to 4 mm of the north strip. The partitions'
# timing views give scalar setup and hold at their inputs, written for an ideal edge, so the top's
# repair never saw the slow edge at the far pins: flat timing found u_mbist.bist_data 0.045 ns short
# inside a partition behind a buf_2 on 0.54 pF (run top-7 final). Each partition input on such a net
# gets a buf_4 of its own beside the pin, the drive that the partition's own constraints assume, and
# repair_design then sizes the net's driver for the buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(15.0 * $dbu)}]
set partition_drivers 0
set partition_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "prs_beam" && [$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] < 2} {
    continue
  }
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $offset : [$box yMin] - $offset}]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name partition_driver -net_name partition_input
    incr partition_drivers
  }
  incr partition_nets
}
utl::info FLW 971 "partition inputs: $partition_drivers drivers on $partition_nets nets that reach two or more partitions"
