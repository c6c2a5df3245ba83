# Global routing reserve

# Leave most of Metal2 and Metal3 to pin access and the detailed router. The
# placer never sees these values, so they do not inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
