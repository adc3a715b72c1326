# TRUNK FIRST
# The detailed router tapers the trunk's rule to the default width at every pin and then packs signal
# wires at the default spacing beside it, so the widening stage found pin accesses it could not widen
# (run top-18: 5 of 16). Here the trunk nets are routed alone and each tapered path is widened while
# nothing but cells, supplies and obstructions stands beside it. The round's own detailed routing then
# keeps the trunk's wires and routes every other net around them.
set trunk_block [ord::get_db_block]
set trunk_nets {}
foreach inst [$trunk_block getInsts] {
  if {[[$inst getMaster] getName] ne "prs_beam"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL" && $net ni $trunk_nets} {
    lappend trunk_nets $net
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set inputs {}
    if {[llength $drivers] == 1} {
      set inputs [lmap iterm [[[lindex $drivers 0] getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    }
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
  }
}

# HOLD THE OTHER NETS
# The router routes only nets that have a global route, so the other nets' guides are kept aside
# until the trunk is routed. Held as special nets instead, they stopped the router on their guides
# (DRT-0218) and, without guides, crashed it as it wrote the pin access points back.
set held_nets {}
set held_guides {}
foreach net [$trunk_block getNets] {
  if {[$net isSpecial] || $net in $trunk_nets} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 995 "net [$net getName] is still routed ahead of the trunk-first routing"
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  lappend held_nets $net
  lappend held_guides $guides
}
puts "trunk first: [llength $trunk_nets] trunk nets routed alone, [llength $held_nets] nets held"

# ROUTE AND WIDEN THE TRUNK
set trunk_route_args [list -output_drc $::env(REPORTS_DIR)/trunk_first_drc.rpt -verbose 1]
append_env_var trunk_route_args OR_SEED -or_seed 1
append_env_var trunk_route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var trunk_route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$trunk_route_args
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 996 "trunk net [$net getName] was not routed"
  }
}

set trunk_widen_inline 1
set ::env(TRUNK_FILL_NOTCHES) 1
source [file join [file dirname [info script]] trunk_widen.tcl]
unset trunk_widen_inline

# RESTORE THE GLOBAL ROUTES
foreach net $held_nets guides $held_guides {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $restored setIsConnectedToTerm $to_term
    $restored setIsJumper $jumper
  }
}
