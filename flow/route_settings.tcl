# fewer tracks for global routing on the crowded low layers: Metal1 holds the cell pins, Metal2 the pin access
# of cells and SRAMs. A reserve of 0.65 on Metal2 and 0.5 on Metal3 left too few tracks in the 9.6 um passages
# between the north-west leg and the south channel, which overflowed at global routing with free tracks on every
# edge (runs/congestion-1.rst); detailed routing takes under two minutes at either reserve.
set route_adjustments {Metal1 0.8 Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
