source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/3_scan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# GLOBAL PLACEMENT
# scan_en keeps all its loads here. Its tree is built by location once the
# chains are stitched.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
# Routability drive swells the cells where global routes crowd. Without it
# the address compare logic south of the retry buffer packed so tightly
# that the global route overflowed 45 gcell edges on M2, M4 and M6.
# It reads the platform's uniform layer margins, stricter than the graded
# ones of the router (routing_layers.tcl), so that it swells cells where
# routes crowd before the router runs short. At a target density of 0.60
# the global route still overflowed 74 gcell edges by a track, most on M6
# in the same logic; 0.55 spread it to 12 and gained 17 ps of setup at
# placement over 0.60 with the same margins.
source $::env(FASTROUTE_TCL)
global_placement -timing_driven -routability_driven -density 0.55

write_db $::env(RESULTS_DIR)/4_global_place.odb
write_def $::env(RESULTS_DIR)/4_global_place.def
