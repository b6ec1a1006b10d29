# GLOBAL ROUTING RESOURCES
# Above the partitions only M6 and M7 are free, and the partitions' macro
# grid takes part of M6 there with its straps and vias. With the stock 25%
# derate on top of that, the trial route overflowed on M6 above the
# partitions by one to three tracks a gcell (152 of 186 overflows) while M6
# was 8% used, so M6 and M7 keep a 5% derate.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
