source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $::env(RESULTS_DIR)/5_detail_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires route on M5 and above, where the resistance is well under the
# platform's average for clock wires.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs stay off the tree while it is built, so it balances the
# registers alone, and join it afterwards about 60 ps ahead of their input
# registers (see below).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend srams $inst
  }
}
set sram_clock_net [[[lindex $srams 0] findITerm clk] getNet]
foreach inst $srams {
  if {[[$inst findITerm clk] getNet] ne $sram_clock_net} {
    error "SRAM [$inst getName] is not on [$sram_clock_net getName]"
  }
  [$inst findITerm clk] disconnect
}

# CLOCK TREES
# LVT buffers only, so that every tree net carries the clock upright. The
# tool's own limits on skew and slew come in CTS_ARGS.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(CTS_ARGS)
report_cts

set ::clock_tree_built 1
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM of a group has its own buffer beside its clock pin, and the
# group's buffers are fed by a tap buffer that stands beside the driver of
# a net of the free (ungated)
# clk_mesh tree, so that the tree net itself takes one short stub. The net
# is the one that brings the SRAMs' clock pins nearest to 60 ps before the
# mean clock arrival of the registers that feed them. Clocked early, an
# SRAM meets its 50 ps hold without chains of delay cells, and its read
# path gains what its inputs lose. The nets whose arrival predicts the aim
# best are tried one by one, each with taps of four strengths, which set
# the delay between the levels of the tree, and the best measured is kept.
# The prediction adds the Elmore delay of the trunk on M5 (19.3 ohm and
# 0.172 fF per um).
set sram_lead 60.0
set trials 8
set samples 64
set tap_cells {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set reach 200.0
set trunk_rc [expr {0.5 * 0.0193 * 0.172}]

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The tap buffer moves beside the driver of the net that it joins
proc hang {tap_inst net} {
  set input [$tap_inst findITerm A]
  $input disconnect
  $input connect $net
  lassign [[driver_pin $net] getAvgXY] found x y
  $tap_inst setLocation $x $y
  estimate_parasitics -placement
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival_at $pin clk_mesh $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

set tree_nets {}
set pending [list $sram_clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getType] ne "CORE" || ![string match BUF* [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set candidates {}
foreach net $tree_nets {
  set driver [driver_pin $net]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net [clock_arrival_at [get_pins [$driver getName]] clk_mesh slow] $x $y]
  }
}
puts "SRAM clock: [llength $candidates] nets in the free clk_mesh tree"

# Groups of SRAMs whose clock pins lie within 40 um of each other in x
set by_x [lsort -integer -index 0 [lmap inst $srams {list [lindex [[$inst findITerm clk] getAvgXY] 1] $inst}]]
set groups {}
set group {}
set last_x ""
foreach item $by_x {
  lassign $item x inst
  if {$last_x ne "" && $x - $last_x > 40 * $dbu} {
    lappend groups $group
    set group {}
  }
  lappend group $inst
  set last_x $x
}
lappend groups $group

foreach group $groups {
  set names [lmap inst $group {$inst getName}]
  set arrivals {}
  foreach name $names {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
      if {[get_full_name $cell] eq "" || [get_property $cell ref_name] eq "fakeram7_128x64"} {
        continue
      }
      set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
      if {[llength $clock_pin] == 1} {
        dict set arrivals [get_full_name $clock_pin] [clock_arrival_at $clock_pin clk_mesh slow]
      }
    }
  }
  set registers [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set target [expr {$registers - $sram_lead}]

  # A tap on a net high in the tree delays the registers too, so each trial
  # measures the aim again on a sample of the input registers
  set step [expr {max(1, [dict size $arrivals] / $samples)}]
  set sample {}
  set index 0
  foreach name [dict keys $arrivals] {
    if {$index % $step == 0} {
      lappend sample [get_pins $name]
    }
    incr index
  }

  set xs [lmap inst $group {lindex [[$inst findITerm clk] getAvgXY] 1}]
  set ys [lmap inst $group {lindex [[$inst findITerm clk] getAvgXY] 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $dbu)}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu)}]
  set near {}
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    set distance [expr {(abs($net_x / double($dbu) - $x) + abs($net_y / double($dbu) - $y))}]
    if {$distance < $reach} {
      lappend near [list $distance $net $arrival]
    }
  }
  set near [lsort -real -index 0 $near]
  lassign [lindex $near 0] first_distance first first_arrival
  foreach inst $group {
    [$inst findITerm clk] connect $first
  }
  set clock_pins [get_pins [lmap name $names {string cat $name /clk}]]
  # Each SRAM clock pin takes 25 fF. One buffer for the group's four gave
  # 105 ps of slew at TT as a BUFx8 and 67 ps as a BUFx24, against 60 ps,
  # so each SRAM gets its own buffer beside its pin.
  set buffers {}
  foreach inst $group {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    lappend buffers [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name sram_clock_buffer -net_name sram_clock_net]
  }
  set tap [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
    -load_pins [get_pins [lmap buffer $buffers {string cat [get_full_name $buffer] /A}]] \
    -location [list $x $y] -buffer_name sram_clock_tap -net_name sram_clock_trunk]
  set tap_inst [$block findInst [get_full_name $tap]]

  # Trial on the nearest net gives the delay from a net's driver to the SRAMs
  hang $tap_inst $first
  set offset [expr {[mean_arrival $clock_pins slow] - $first_arrival - $trunk_rc * $first_distance ** 2}]
  set ranked [lsort -real -index 0 [lmap item $near {
    lassign $item distance net arrival
    list [expr {abs($arrival + $offset + $trunk_rc * $distance ** 2 - $target)}] $net
  }]]
  set best ""
  foreach item [lrange $ranked 0 [expr {$trials - 1}]] {
    set net [lindex $item 1]
    foreach tap_cell $tap_cells {
      replace_cell $tap $tap_cell
      hang $tap_inst $net
      set error [expr {abs([mean_arrival $clock_pins slow] - [mean_arrival $sample slow] + $sram_lead)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $tap_cell]
      }
    }
  }
  lassign $best error net tap_cell
  replace_cell $tap $tap_cell
  hang $tap_inst $net
  foreach cell [concat [list $tap] $buffers] {
    set_dont_touch $cell
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  set sram_arrival [mean_arrival $clock_pins slow]
  set registers [mean_arrival [get_pins [dict keys $arrivals]] slow]
  puts [format "SRAM clock: %s (%s) and %s drive %d SRAMs from %s, SRAMs at %.1f ps, %d input registers at %.1f ps, lead %.1f ps (slow)" \
    [get_full_name $tap] $tap_cell "[llength $buffers] buffers" [llength $group] [$net getName] $sram_arrival \
    [dict size $arrivals] $registers [expr {$registers - $sram_arrival}]]
}

# TIMING REPAIR
# Port budgets follow the tree from here on
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 6_cts_before_repair

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_stage 6_cts
foreach inst $srams {
  set clock_pin [get_pins [$inst getName]/clk]
  puts [format "SRAM clock: %s arrives at %.1f ps slow, %.1f ps fast" [$inst getName] \
    [clock_arrival_at $clock_pin clk_mesh slow] [clock_arrival_at $clock_pin clk_mesh fast]]
}

write_db $::env(RESULTS_DIR)/6_cts.odb
write_def $::env(RESULTS_DIR)/6_cts.def
