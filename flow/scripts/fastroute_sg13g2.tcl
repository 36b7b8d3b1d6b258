# ------------------------------------------------------------------------------
# fastroute_sg13g2.tcl
# Global routing layers and capacity on SG13G2
# ------------------------------------------------------------------------------

# Metal2 is the crowded layer beside the pins, so it keeps the most room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
