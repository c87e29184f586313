source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA WITH SCAN
# Every flop but the reset synchronizers becomes its scan twin in the scan
# stage, so the core is sized for the scan flops already.
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> variant]} {
    set twin [$db findMaster SDFH$variant]
    set cell_area [expr {$cell_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr scan_flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# 2.16 um is the common multiple of the 0.27 um row and the 0.048 um M4 pitch,
# so die, core and macro edges on it keep rows and SRAM pins on their grids.
# The outline is frozen at the 69 steps that 45% utilization gave the
# netlist of the RTL freeze. A later netlist keeps it, so the utilization
# printed below rises with the netlist instead of the die.
set grid 2.16
set margin $grid
set steps 69
set die_height [expr {$steps * $grid}]
set die_width [expr {2 * $die_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Floorplan: %d scan flops, cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, core %.1f um2, utilization %.1f%%" \
  $scan_flops $cell_area $macro_area $die_width $die_height $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t

# TRACKS AND LAYERS
# The database keeps the routing layers for the later stages
source $::env(MAKE_TRACKS)
set_routing_layers -signal M2-M7 -clock M4-M7

# MACROS
# Three groups of four SRAMs flush with the north edge: request banks 0 and 1
# west, retry banks 0 and 1 in the middle, request banks 2 and 3 east. A bank is
# one row of the group, low half mirrored (MY) on the left and high half (R0) on
# the right, so both pin edges face the channel between them.
set channel 20.0
set halo 2.0
# One grid step between the two rows of a group. Abutted, the pins at the
# meeting corners of the upper and lower SRAM left the router M4 spacing
# violations and shorts it could not clear.
set row_gap $grid
set sram_master [$db findMaster fakeram7_128x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set group_width [expr {2 * $sram_width + $channel}]
set group_x(west) $core_x0
set group_x(middle) [expr {round((($core_x0 + $core_x1) / 2.0 - $group_width / 2.0) / $grid) * $grid}]
set group_x(east) [expr {floor(($core_x1 - $group_width) / $grid) * $grid}]
set group_of(request,0) {west 0}
set group_of(request,1) {west 1}
set group_of(retry,0) {middle 0}
set group_of(retry,1) {middle 1}
set group_of(request,2) {east 0}
set group_of(request,3) {east 1}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 12} {
  error "expected 12 fakeram7_128x64, found [llength $srams]"
}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {(request|retry)[^\[]*\[([0-9]+)\\?\].*(low|high)} $name -> buffer bank half]} {
    error "cannot tell buffer, bank and half of SRAM $name"
  }
  lassign $group_of($buffer,$bank) group row
  set y [expr {$core_y1 - ($row + 1) * $sram_height - $row * $row_gap}]
  if {$half eq "low"} {
    set x $group_x($group)
    set orientation MY
  } else {
    set x [expr {$group_x($group) + $sram_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  puts [format "SRAM %-40s %-7s bank %s %-4s %s at %.2f %.2f" $name $buffer $bank $half $orientation $x $y]
}

# ROWS AND TAPS
# The 2 um halo leaves 16 um of rows in each channel, wide enough for taps.
# Taps 25 um apart in a checkerboard keep every cell well inside the kit's
# 30 um from a tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# PINS
source [file join [file dirname [info script]] pins.tcl]

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
