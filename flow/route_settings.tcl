# fewer tracks for global routing on the crowded low layers: Metal1 holds the cell pins, Metal2 the pin access
# of cells and SRAMs
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
