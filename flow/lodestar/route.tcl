# Global route settings from the global route stage on

# These are the placement's adjustments. The first detailed route with them
# ended its first pass with 63,517 violations, mostly on Metal2. With 0.65
# on Metal2 and 0.5 on Metal3, global route had not removed its overflow
# after 100 extra iterations, since the SRAM rows leave vertical wires only
# their gaps on Metal2 and Metal4.
set route_layer_adjustment {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}

set_routing_layers -signal [join $router_layers -] -clock [join $router_layers -]
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
