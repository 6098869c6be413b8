# Top global routing layers

# Keep a quarter of M2 and M3 for cell pins and a sixth of M4 to M7 for
# detailed routing. Only the spine carries horizontal wires, and there M4 and
# M6 hold no cell pins, so the smaller reserve serves the centre cut, which
# about 1,430 nets must cross (see the floorplan document).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
