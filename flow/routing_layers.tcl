# ROUTING RESOURCES
# Signals on M2 to M7 and clocks on M4 to M7, with the platform's capacity
# margin of 0.25 on every layer, lowered to 0.15 on M4 to M7. Those layers
# carry no cell pins, and the detailed router cleared a global route that
# was one track over on 74 gcell edges, most on M6, without a violation:
# the uniform margin held back tracks that the router did not need.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M4-M7 0.15

# M6 CAPACITY
# The SRAMs block M1 to M4, so over them M6 is the only horizontal layer.
# The wires that cross the retry group filled M6 over the macros and the
# slot between the group's rows, and long east-west wires in the logic
# below ran short of M6 too. A 0.57 um gcell edge holds 9 M6 tracks and
# the router rounds the adjusted capacity down, so 0.15 kept 7 of them
# (22% held back). 0.10 keeps 8.
set_global_routing_layer_adjustment M6 0.10
