source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $::env(RESULTS_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
# A route that ends with overflow goes on to detailed routing: the
# congestion report lists each gcell edge over capacity and the congestion
# map below draws them.
source [file join [file dirname [info script]] routing_layers.tcl]

set guides $::env(RESULTS_DIR)/7_global_route.guide
set congestion $::env(RESULTS_DIR)/7_global_route_congestion.rpt
# The router writes the report only when an edge is over capacity
file delete -force $congestion
global_route -guide_file $guides -congestion_report_file $congestion -verbose

# CONGESTION MAP
# Usage and capacity of every gcell, summed over the routing layers, with
# the fullest layer's share, for the congestion picture
proc write_congestion_map {file_name} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
      lappend layers $layer
    }
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $file_name w]
  puts $file "x_um,y_um,usage,capacity,fullest"
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set usage 0
      set capacity 0
      set fullest 0.0
      foreach layer $layers {
        set layer_capacity [$grid getCapacity $layer $i $j]
        set layer_usage [$grid getUsage $layer $i $j]
        set usage [expr {$usage + $layer_usage}]
        set capacity [expr {$capacity + $layer_capacity}]
        if {$layer_capacity > 0} {
          set fullest [expr {max($fullest, double($layer_usage) / $layer_capacity)}]
        } elseif {$layer_usage > 0} {
          set fullest [expr {max($fullest, 2.0)}]
        }
      }
      puts $file [format "%.3f,%.3f,%.0f,%.0f,%.3f" [expr {[lindex $xs $i] / double($dbu)}] \
        [expr {[lindex $ys $j] / double($dbu)}] $usage $capacity $fullest]
    }
  }
  close $file
}

# REPAIR ON GLOBAL ROUTES
# Changed nets are routed again at the end of the incremental session
estimate_parasitics -global_routing
report_stage 7_global_route_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
# Routing took 10 ps of hold from the fast corner against this estimate in
# the first route (6.3 ps here, -3.8 ps once routed), hence the margin. The
# ECO stage mends what routing still takes.
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
# The incremental route runs no congestion iterations, so the hold buffers
# left gcell edges over capacity in the densest logic. The whole design is
# routed again, with them, as the first route was.
global_route -guide_file $guides -congestion_report_file $congestion -verbose
check_placement -verbose
global_connect
check_supply_pins

write_congestion_map $::env(RESULTS_DIR)/7_global_route_congestion.csv
write_guides $guides

# ANTENNAS
# The trimmed ASAP7 stack states no antenna rules, so the check can only
# come out clean, and the kit has no diode cell to repair with. It runs
# to show that.
check_antennas

estimate_parasitics -global_routing
report_stage 7_global_route

write_db $::env(RESULTS_DIR)/7_global_route.odb
write_def $::env(RESULTS_DIR)/7_global_route.def
