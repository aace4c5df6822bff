# Global route settings from the global route stage on

# The first detailed route with 0.3 on Metal2 and Metal3 ended its first
# pass with 63,517 violations, 38,000 of them shorts and spacing on Metal2,
# which carried 1.72 m of wire against 0.78 m on Metal4. Metal2 also takes
# every pin access from Metal1, so the global router now keeps more of its
# tracks free and sends vertical wires to Metal4.
set route_layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

set_routing_layers -signal [join $router_layers -] -clock [join $router_layers -]
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
