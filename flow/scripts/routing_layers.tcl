# Signal layers and global-route capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take capacity off the lower layers, where cell pins and the banks' pin
# edges crowd them, and little above. Each level gives its own share.
lassign $::env(ROUTING_ADJUSTMENTS) metal2 metal3 above
set_global_routing_layer_adjustment Metal2 $metal2
set_global_routing_layer_adjustment Metal3 $metal3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $above
