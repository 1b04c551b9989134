# Top level routing layers

# Keep the trunk on Metal4 and Metal5
# The clock range binds only clock nets that reach no register or macro clock pin,
# which are the trunk's nets once the local roots take the registers.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Leave room on the layers that the cells crowd
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
puts "Routing layers: signals on Metal2 to Metal5, the trunk on Metal4 and Metal5, adjustments 0.65, 0.5 and 0.15 from Metal2 up"
