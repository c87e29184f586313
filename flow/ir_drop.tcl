# IR DROP
# The drop is judged by OpenROAD's analyze_power_grid, the solver that
# sign-off runs, in a session of its own on the stage's DEF. The grid is fed
# only at the points of the specification's integration rule, which
# power_sources.py writes as sign-off's power sources. The stage writes the
# DEF and the points and starts that session on this same script.
if {![info exists ::env(IR_DEF)]} {
  set ir_def $::env(RESULTS_DIR)/${stage}_ir.def
  set ir_sources $::env(RESULTS_DIR)/${stage}_power_sources.toml
  set ir_report $::env(RESULTS_DIR)/${stage}_ir.rpt
  write_def $ir_def
  exec python3 [file join [file dirname [info script]] power_sources.py] \
    --def $ir_def --out $ir_sources >@ stdout 2>@ stderr
  file delete -force $ir_report
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set ::env(IR_DEF) $ir_def
  set ::env(IR_SOURCES) $ir_sources
  set ::env(IR_REPORT) $ir_report
  set ::env(IR_PREFIX) $::env(RESULTS_DIR)/${stage}
  set failed [catch {exec $openroad -threads 4 -no_splash -exit [info script] >@ stdout 2>@ stderr} message]
  unset ::env(IR_DEF) ::env(IR_SOURCES) ::env(IR_REPORT) ::env(IR_PREFIX)
  if {$failed || ![file exists $ir_report]} {
    error "the IR drop analysis did not finish: $message"
  }
  file delete $ir_def
  return
}

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# Placed logic cells draw their Liberty power at the default activity. Before
# placement only the SRAMs draw, so the Liberty files stay unread there,
# which saves minutes of power calculation. The SRAM's Liberty is never
# read, because analyze_power_grid adds a power given to an instance to the
# power that Liberty gives it. Each SRAM then draws exactly the 2.0 mW of
# the specification.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed > 0} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_sdc $::env(SDC_FILE)
}

# RESISTANCE
# With no layer RC set, analyze_power_grid takes the database's resistance.
# The RC file gives kilohms per micron of a least-width wire and kilohms per
# cut, which become ohms per square and ohms per cut.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(SET_RC_TCL)]
while {[gets $file line] >= 0} {
  if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name kilohms]} {
    set layer [$tech findLayer $name]
    set ohms [expr {1000 * $kilohms}]
    if {$kind eq "layer"} {
      set ohms [expr {$ohms * [$layer getWidth] / double($dbu)}]
    }
    $layer setResistance $ohms
  }
}
close $file

# LOADS
set supply 0.63
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.002
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# FEED POINTS
# Each point becomes a square source of one strap width on M7. The solver
# moves a source that covers no node of the grid to the nearest one.
set m7 [$tech findLayer M7]
set file [open $::env(IR_SOURCES)]
while {[gets $file line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[$} $line -> net_name]} {
    set points($net_name) {}
  } elseif {[regexp {^  \["M7", ([0-9.]+), ([0-9.]+)\],$} $line -> x y]} {
    lappend points($net_name) $x $y
  }
}
close $file
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
  if {![info exists points($net_name)] || [llength $points($net_name)] == 0} {
    error "no $net_name sources in $::env(IR_SOURCES)"
  }
  set width 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        set width [expr {max($width, min([$box getDX], [$box getDY]))}]
      }
    }
  }
  set file [open $::env(IR_PREFIX)_$net_name.vsrc w]
  foreach {x y} $points($net_name) {
    puts $file [format "%s, %s, %.3f, %.3f" $x $y [expr {$width / double($dbu)}] $voltage]
  }
  close $file
}

# ANALYSIS
set report [open $::env(IR_REPORT) w]
puts $report "net supply_v worst_drop_v instance feed_points"
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
  set voltages $::env(IR_PREFIX)_$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $::env(IR_PREFIX)_$net_name.vsrc \
    -voltage_file $voltages -enable_em -em_outfile $::env(IR_PREFIX)_$net_name.current.csv
  set worst 0.0
  set where none
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where [string map {\\ {}} [lindex $fields 0]]
    }
  }
  close $file
  puts $report [format "%s %.3f %.6f %s %d" $net_name $supply $worst $where [expr {[llength $points($net_name)] / 2}]]
  puts [format "IR drop %s: %.2f mV, %.2f%% of %.2f V (limit 1.5%%), at %s, fed at %d points" \
    $net_name [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply $where [expr {[llength $points($net_name)] / 2}]]
}
close $report
