source $::env(FLOW_DIR)/padding.tcl

# CLOCK LAYERS
# The global router applies the clock range to every clock net, leaf nets included. With M6 and
# M7 alone, less every fourth track, the 1,482 clock nets did not converge in 90 passes, so clock
# nets take M4 to M7 and the trunk rule is judged by the layout check.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
