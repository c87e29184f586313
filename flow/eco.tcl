source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $::env(RESULTS_DIR)/8_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] routing_layers.tcl]
read_guides $::env(RESULTS_DIR)/7_global_route.guide

set block [ord::get_db_block]

# ROUTED PARASITICS
# Extracted with the kit's RC rules, read at run time from the installed
# flow, and read back once for each corner, so that the fast corner takes
# its own delays
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# HOLD ECO
# Routing adds wire delay and coupling that the global-route estimate did
# not have, and can leave a few hold paths a few picoseconds short. The
# repair buffers them on the routed database: every cell that was there
# stays where it is, the new buffers are legalized into the gaps, only the
# nets whose pins changed lose their wires, and the router joins them
# again.
set hold_margin 5.0
extract_and_read $::env(RESULTS_DIR)/8_detail_route.spef
report_stage 8_detail_route

proc worst_hold {} {
  return [tcl::mathfunc::min [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}

set eco_buffers 0
if {[worst_hold] < $hold_margin} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    if {![dict exists $before $name]} {
      incr eco_buffers
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "Hold ECO: %d new cells, %d nets routed again" $eco_buffers [dict size $touched]]
  global_route -end_incremental
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(RESULTS_DIR)/9_eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
} else {
  puts "Hold ECO: none needed"
}

# FILLERS
# Every gap in the rows is filled, as the rule deck wants, with fillers of
# each threshold so that the implant next to a cell continues. Fillers carry
# no metal above M1, so the routes stay as they are.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supply_pins

# ANTENNAS
check_antennas -report_file $::env(RESULTS_DIR)/9_eco_antenna.rpt

# FINAL DATABASE
# Written before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# ROUTED TIMING
extract_and_read $::env(RESULTS_DIR)/final.spef
report_stage final
