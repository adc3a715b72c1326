# CLOCK BALANCE ON THE ROUTED TRUNK
# The tree step balances on placement estimates, which read the double-width trunk up to 0.5 ns slower
# than its extraction (run top-7 final: partition clk pins at 1.5 to 1.6 ns estimated, 1.0 to 1.42 ns
# extracted). The repair round balances again on the extraction of the routed top, and every trunk
# net is then routed with the rest.
proc balance_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco_$corner.spef
  }
}
set ::balance_insert_only 1
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
source $::env(TOP_FLOW_DIR)/trunk_rule.tcl
balance_parasitics
