source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/7_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] routing_layers.tcl]
read_guides $::env(RESULTS_DIR)/7_global_route.guide

# DETAILED ROUTE
set violations $::env(RESULTS_DIR)/8_detail_route_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $::env(RESULTS_DIR)/8_detail_route.odb
write_def $::env(RESULTS_DIR)/8_detail_route.def
