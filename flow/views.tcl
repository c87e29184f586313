source [file join [file dirname [info script]] load.tcl]

# Only the cell libraries of the corner that VIEW_CORNER names are loaded.
# With more than one corner in the session a model can take another
# corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
if {[llength [sta::scenes]] != 1} {
  error "views: [llength [sta::scenes]] corners loaded, expected only $corner"
}

read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/final.spef

# TIMING MODEL
write_timing_model -library_name biobio_sam_$corner $views/biobio_sam_$corner.lib

# ABSTRACT
# The abstract does not change with the corner, so only the session that
# is given VIEW_LEF writes it
if {[info exists ::env(VIEW_LEF)]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # The power grid gives VDD and VSS pins on the M7 straps only. The M6
  # straps join them as further pins, so that the top sees every strap of
  # the grid that it may connect to.
  set m6 [$tech findLayer M6]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        odb::dbBox_create $pin $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {$straps == 0} {
      error "views: no M6 straps on $net_name"
    }
    $pin setPlacementStatus FIRM
    puts "views: $net_name pins on $straps M6 straps"
  }

  # The block routes signals on every layer from M2 to M7 across the whole
  # die, so each layer in use is closed in full rather than shape by shape.
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
