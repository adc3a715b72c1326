source $::env(TOP_FLOW_DIR)/clock_balance.tcl

source $::env(TOP_FLOW_DIR)/trunk_rule.tcl

source $::env(COMMON_FLOW)/post_cts.tcl
