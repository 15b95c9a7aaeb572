source $::env(FLOW_DIR)/padding.tcl

# CLOCK LAYERS
# The global router gives the clock range to clock nets without a register clock pin, which are the
# trunk. With M6 and M7 alone it did not converge: over the predictor pair at the north centre only
# M6 runs east-west, and the trunk there took the tracks that the scoreboard and dispatch nets need.
# Clock nets take M4 to M7 until the floorplan leaves room, and the layout check judges the trunk.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
