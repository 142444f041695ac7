set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Share of each layer's tracks that global routing leaves to detailed routing. All five keep the
# kit's 0.25, at which detailed routing of every slice run ended with no violation.
# M2 and M3: the cells' pins are on M1, and their vias and the short jogs into them take M2 and M3
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
# M4: the memories' pins and the vias of the M2 to M5 supply stacks
set_global_routing_layer_adjustment M4 0.25
# M5 and M6: vias down to the lower layers and the detours of detailed routing
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
