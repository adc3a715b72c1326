# A first placement without timing gives the flops the places that the chains follow. Global placement
# then starts again with the chains in the netlist.
global_placement -density $::env(PLACE_DENSITY)

set scan_chains {clk {0 1 2 3 4 5 6 7}}
source $::env(COMMON_FLOW)/scan_stitch.tcl
