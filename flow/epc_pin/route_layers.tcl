# Global routing layers

# Leave part of Metal2 and Metal3 free, which the cell pins and the rails' via stacks crowd
# Set here and not at the floorplan, since the placer would read them too and
# spread the cells for them. At 0.65, 0.5 and 0.15 a hot spot over the reorder
# window kept up to four gcell edges over capacity; these leave none.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "Routing layers: $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), adjustments 0.5, 0.4 and 0.1 from Metal2 up"
