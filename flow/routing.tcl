# Routing layers and global-route resources of the routing stages

# Signals and clocks route on Metal2 to Metal5. Metal1 holds the cells' pins and rails, and the detailed
# router reaches the pins by vias from Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 and Metal3 carry the pin access and the local wiring, so global routing leaves more of their
# tracks to the detailed router, which then finishes in about half the time of a flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
