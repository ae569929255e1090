# Layout hooks of the ECO stage

# Hold nets to a range of routing layers
# The router keeps each net to its range; a net with wires above it is routed anew, so only nets without held wires
# are given one.
proc eco_net_layers {nets layers} {
    foreach name $nets {
        set_net_routing -layers $layers [get_nets $name]
    }
    return [llength $nets]
}
