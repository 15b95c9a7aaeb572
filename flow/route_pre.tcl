source $::env(FLOW_DIR)/padding.tcl

# CLOCK TRUNK LAYERS
# The global router keeps nets that drive only tree buffers on the clock layers, and routes the
# leaf nets to the flops on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
