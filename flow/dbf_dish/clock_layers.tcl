# Clock trunks on the upper layers; only the nets at the leaves come down to Metal2 and Metal3
set_routing_layers -signal $::env(DISH_SIGNAL_LAYERS) -clock $::env(DISH_CLOCK_LAYERS)
