# SESSION
# One corner per session, because a session with several corners loaded
# mixes their clock latencies
set_thread_count 2

foreach name {CORNER CORNER_LIB_FILES SDC_FILE RESULTS_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CORNER)
set mode [file rootname [file tail $::env(SDC_FILE)]]
set database $::env(RESULTS_DIR)/final.odb
set parasitics $::env(RESULTS_DIR)/final.spef
foreach file [concat $::env(CORNER_LIB_FILES) [list $database $parasitics $::env(SDC_FILE)]] {
  if {![file isfile $file]} {
    error "$file does not exist"
  }
}

# The specification's limits, in ps
set arrival_share 0.05
set arrival_floor 30.0
set slew_limit 60.0

# ROUTED DESIGN AT ONE CORNER
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

with_output_to_variable units {report_units}
if {![regexp {time 1ps} $units]} {
  error "the time unit is not 1 ps"
}

# A cell whose library is missing drops out of timing without an error
set unlinked {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal_types [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
  if {[llength $signal_types] > 0 && [get_lib_cells -quiet */[$master getName]] eq ""} {
    dict incr unlinked [$master getName]
  }
}
if {[dict size $unlinked] > 0} {
  error "no $corner library for [join [dict keys $unlinked] {, }]"
}

# Only unloaded outputs may go without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found *" $name] || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net ""
  if {$pin ne ""} {
    set net [get_property $pin net]
  }
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1)} {
    error "$name drives a load but has no parasitics in $parasitics"
  }
}

# PORT REGISTERS
# A register is a port register when an input port reaches one of its data
# pins, or its clock pin reaches an output port, through logic alone.
# Constant pins stop the walk, so scan enable counts in shift mode only.
if {[llength [all_clocks]] == 0} {
  error "$::env(SDC_FILE) defines no clock"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
foreach pin [all_registers -async_pins] {
  dict unset data_pins [get_full_name $pin]
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {[dict exists $data_pins [get_full_name $pin]]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# ARRIVAL AGAINST THE MEAN
# Arrival is midway between early and late, as for the port budgets. The
# timer's reports are read because the pin properties miss a latency set on
# a pin. The SRAMs are clocked early on purpose and stay out of the mean.
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    error "$name is not propagated"
  }
  if {[llength [all_registers -fall_clock $clock]] > 0 || [llength [all_registers -clock $clock -level_sensitive]] > 0} {
    error "$name has falling-edge registers or latches, which this check does not handle"
  }

  set arrivals {}
  set port_arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    if {[llength [get_property $pin clocks]] != 1} {
      error "[get_full_name $pin] is reached by more than one clock"
    }
    set arrival [clock_arrival $pin $name]
    lappend arrivals $arrival
    if {[dict exists $port_registers [get_full_name $cell]]} {
      dict set port_arrivals [get_full_name $pin] $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "$name clocks no register"
  }
  if {[dict size $port_arrivals] == 0} {
    error "$name has no port register"
  }

  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst_offset 0.0
  set worst_pin ""
  dict for {pin arrival} $port_arrivals {
    set offset [expr {$arrival - $mean}]
    if {$worst_pin eq "" || abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_pin $pin
    }
  }
  set limit [expr {max($arrival_share * [get_property $clock period], $arrival_floor)}]
  set verdict ok
  if {abs($worst_offset) > $limit} {
    set verdict FAIL
    incr failures
  }
  puts [format "Clock arrival %s %s %s: %d registers, %d port registers, mean arrival %.1f ps, worst port register offset %+.1f ps (%s), limit %.1f ps, %s" \
    $mode $corner $name [llength $arrivals] [dict size $port_arrivals] $mean $worst_offset $worst_pin $limit $verdict]
}

# CLOCK PIN SLEW
# Typical corner only, on every register and SRAM clock pin
if {$corner eq "TT"} {
  set clock_pins [all_registers -clock_pins]
  set worst_slew -1.0
  set worst_pin ""
  foreach pin $clock_pins {
    with_output_to_variable text [list report_slews -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "no slew at [get_full_name $pin]"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set verdict ok
  if {$worst_slew > $slew_limit} {
    set verdict FAIL
    incr failures
  }
  puts [format "Clock slew %s %s: %d clock pins, worst %.1f ps (%s), limit %.1f ps, %s" \
    $mode $corner [llength $clock_pins] $worst_slew $worst_pin $slew_limit $verdict]
}

if {$failures > 0} {
  puts "Clock arrival $mode $corner: FAIL"
  exit 1
}
puts "Clock arrival $mode $corner: PASS"
