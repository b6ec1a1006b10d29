# GLOBAL ROUTING RESOURCES
# Above the partitions only M6 and M7 are free, and the partitions' macro
# grid takes part of M6 there with its straps and vias. With the stock 25%
# derate on top of that, the trial route overflowed on M6 above the
# partitions by one to three tracks a gcell (152 of 186 overflows) while M6
# was 8% used, so M6 and M7 keep a 5% derate.
# M2 to M5 take KDM_GRT_DERATE_LOW (flow/kdm_top/back.mk).
set_global_routing_layer_adjustment M2-M5 $::env(KDM_GRT_DERATE_LOW)
set_global_routing_layer_adjustment M6-M7 0.05

# CLOCK LAYERS
# The platform routes clock nets from M4 up. On t21 the tree's branch nets
# to the south-edge port registers ran through the strip's centre, where
# the global route overflows on M2, M4 and M6 (82 of its 212 overflowed
# gcells list clock nets), and came out 40 to 85 ps late; their guides were
# already longer than t20's (clkbuf_1_0_3: 119 against 74 um).
# KDM_CLK_MIN_LAYER sets the lowest clock layer (flow/kdm_top/back.mk).
set_routing_layers -clock $::env(KDM_CLK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# ORFS ends its incremental routes after repair without -allow_congestion,
# and global_route sets the flag afresh on every call, so the stage would
# stop on the overflow that the first route left. Every call here allows it.
if { [info commands kdm_global_route_stock] eq "" } {
  rename global_route kdm_global_route_stock
  proc global_route { args } {
    kdm_global_route_stock -allow_congestion {*}$args
  }
}
