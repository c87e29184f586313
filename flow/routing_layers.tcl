# ROUTING RESOURCES
# Signals on M2 to M7 and clocks on M4 to M7, with the platform's capacity
# margin of 0.25 on every layer, lowered to 0.15 on M4 to M7. Those layers
# carry no cell pins, and the detailed router cleared a global route that
# was one track over on 74 gcell edges, most on M6, without a violation:
# the uniform margin held back tracks that the router did not need.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M4-M7 0.15
