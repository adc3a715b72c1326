# Port budgets count from the mean clock arrival, which exists only once the tree is built: read the
# constraints again, then repair setup and hold against them.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
