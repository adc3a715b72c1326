source $::env(COMMON_FLOW)/route_reserves.tcl

# Clock nets other than the top's trunk drop the tree builder's wide rule: with it, the incremental
# global route after repair stopped on a heap underflow (GRT-0183, run beam-8).
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
  }
}

source $::env(COMMON_FLOW)/macro_route_blockage.tcl
