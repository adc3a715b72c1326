# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve. The reserves are light,
# since beside the SRAM stack every layer below TopMetal1 is needed for the wires that turn round the
# macros' east ends (runs beam-5 and beam-8). Above Metal3 they are 5%: at 10%, run beam-9 kept an
# overflow of 3 on Metal4 and Metal5 at the mask SRAM's east end, and global routing after repair failed.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05
