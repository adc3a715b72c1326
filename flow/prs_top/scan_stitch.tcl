# The RTL leaves the top's own scan inputs unread until the chains exist, so they may reach the
# placement without a net.
set block [ord::get_db_block]
foreach chain {8 9 10 11 12 13} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
}

# FALLING-EDGE FLOPS
# The TAP drives tdo from a flop on the falling edge of tck. The shared stitch chains rising-edge
# flops only, so such flops are held aside here and put at the end of their clock's last chain,
# where they need no lockup latch: they take the last rising-edge flop's bit half a cycle later.
set scan_chains {clk {8 9 10 11} pclk {12} tck {13}}
set held {}
dict for {clock chains} $scan_chains {
  foreach register [all_registers -fall_clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] ne "NULL"} {
      dict lappend held [lindex $chains end] $inst
      [$inst findITerm SCD] connect [odb::dbNet_create $block "[$inst getName]_scan_held"]
    }
  }
}

source $::env(COMMON_FLOW)/scan_stitch.tcl

dict for {chain insts} $held {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  $port disconnect
  foreach inst $insts {
    set scan_data [$inst findITerm SCD]
    set placeholder [$scan_data getNet]
    $scan_data disconnect
    odb::dbNet_destroy $placeholder
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }
  $port connect $net
  utl::info FLW 940 "scan: chain $chain ends on [llength $insts] falling-edge flops"
}
