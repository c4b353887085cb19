# Net layer range for the router

# Hold the nets in held_nets to the layers in TOP_SPINE_LAYERS
# The router's own command holds single nets to a range of layers, which the global and detailed
# routers both keep to.
set_net_routing -layers $::env(TOP_SPINE_LAYERS) $held_nets
