# the router's own layer range for the clock trunk and the tree nets that cross the SRAM stack
if {[llength $::clock_layer_nets] > 0} {
    set_net_routing -layers Metal4-Metal5 $::clock_layer_nets
}
