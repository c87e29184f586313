source [file join [file dirname [info script]] load.tcl]

set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set views $::env(VIEW_DIR)
set check_dir $::env(VIEW_CHECK)
set figures_file $check_dir/block_$corner.figures
set tolerance 5.0 ;# ps
if {[llength [sta::scenes]] != 1} {
  error "check_views: [llength [sta::scenes]] corners loaded, expected only $corner"
}

# Worst slack and path type over a set of ports, or none where no path is timed
proc worst_path {direction ports check} {
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $from_to $ports -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {none none}
  }
  # One path comes back for each path group, such as each clock
  set end [lindex $ends 0]
  foreach other $ends {
    if {[get_property $other slack] < [get_property $end slack]} {
      set end $other
    }
  }
  set clock [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
  if {[$end is_path_delay] && $clock eq ""} {
    set kind bound
  } else {
    set kind budget
  }
  return [list [get_property $end slack] $kind]
}

# Port groups are the buses and single ports
proc port_figures {} {
  set groups {}
  foreach port [get_ports *] {
    regsub {\[[0-9]+\]$} [get_full_name $port] {} base
    dict lappend groups $base $port
  }
  set figures {}
  dict for {base ports} $groups {
    set direction [get_property [lindex $ports 0] direction]
    dict set figures $base direction $direction
    dict set figures $base width [llength $ports]
    foreach check {max min} {
      dict set figures $base $check [worst_path $direction $ports $check]
    }
  }
  return $figures
}

# BLOCK
if {$side ni {block model}} {
  error "check_views: CHECK_SIDE is block or model, not $side"
}
# The block side writes its figures and ends, and the model side compares
# them. ::clock_tree_built stays unset on both, so that the SDC counts the
# port budgets from the clock ports, because the wrapper has no registers
# whose mean arrival they could count from. The clocks are propagated by
# hand.
if {$side eq "block"} {
  read_verilog $views/biobio_sam.v
  link_design biobio_sam
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $views/biobio_sam.spef
  set figures [port_figures]
  file mkdir $check_dir
  set out [open $figures_file w]
  puts $out $figures
  close $out
  puts "check_views: block figures of [dict size $figures] port groups at $corner in $figures_file"
  exit 0
}

# WRAPPER
# One instance of the abstract, every signal pin on a port of its own name
read_lef $views/biobio_sam.lef
read_liberty $::env(CHECK_MODEL)
set master [[ord::get_db] findMaster biobio_sam]
if {$master eq "NULL"} {
  error "check_views: the abstract has no macro biobio_sam"
}
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set width 0
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name index]} {
    set width [expr {$index + 1}]
  }
  if {[dict exists $widths $name]} {
    set width [expr {max($width, [dict get $widths $name])}]
  }
  dict set widths $name $width
  dict set directions $name [string tolower [$mterm getIoType]]
}
set wrapper $check_dir/wrapper_$corner.v
set out [open $wrapper w]
puts $out "module biobio_sam_wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $out "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] {string cat ".$name" "($name)"}]
puts $out "  biobio_sam u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design biobio_sam_wrapper
set model_cell [get_lib_cells -quiet */biobio_sam]
if {[llength $model_cell] != 1} {
  error "check_views: the timing model has no cell biobio_sam"
}
puts "check_views: model library [get_name [get_property $model_cell library]] read at corner $corner"
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set model [port_figures]

# COMPARISON
set in [open $figures_file]
set block [read $in]
close $in

set failures 0
set worst 0.0
set worst_at ""
puts [format "%-16s %-6s %5s %-5s %10s %10s %8s" group dir bits check model block diff]
foreach name [lsort [dict keys $block]] {
  if {![dict exists $model $name]} {
    puts "check_views: FAIL $name is a port of the block but not of the abstract"
    incr failures
    continue
  }
  if {[dict get $model $name width] != [dict get $block $name width]} {
    puts "check_views: FAIL $name has [dict get $block $name width] bits in the block and [dict get $model $name width] in the abstract"
    incr failures
    continue
  }
  set direction [dict get $block $name direction]
  foreach check {max min} label {setup hold} {
    lassign [dict get $block $name $check] block_slack block_kind
    lassign [dict get $model $name $check] model_slack model_kind
    if {$block_slack eq "none" && $model_slack eq "none"} {
      continue
    }
    set row [format "%-16s %-6s %5d %-5s" $name $direction [dict get $block $name width] $label]
    if {$block_slack eq "none" || $model_slack eq "none" || $block_kind ne $model_kind} {
      puts "$row [format %10s $model_slack] [format %10s $block_slack]   FAIL timed on one side only"
      incr failures
      continue
    }
    set diff [expr {$model_slack - $block_slack}]
    # A bound without a clock (set_max_delay -ignore_clock_latency) becomes
    # a check against the clock edge in the model, which then reads about
    # the clock insertion delay as slack. Shown, not judged.
    if {$block_kind eq "bound"} {
      puts "$row [format {%10.2f %10.2f %+8.2f} $model_slack $block_slack $diff]   bound, not a port budget"
      continue
    }
    set verdict ""
    if {abs($diff) > $tolerance} {
      set verdict "   FAIL"
      incr failures
    }
    if {abs($diff) >= abs($worst)} {
      set worst $diff
      set worst_at "$name $label"
    }
    puts "$row [format {%10.2f %10.2f %+8.2f} $model_slack $block_slack $diff]$verdict"
  }
}
foreach name [dict keys $model] {
  if {![dict exists $block $name]} {
    puts "check_views: FAIL $name is a pin of the abstract but not a port of the block"
    incr failures
  }
}

if {$worst_at eq ""} {
  puts "check_views: FAIL no port budget was compared"
  incr failures
}
puts [format "check_views: %s worst difference %+.2f ps (%s), tolerance %.1f ps, %d failures" \
  $corner $worst $worst_at $tolerance $failures]
if {$failures > 0} {
  exit 1
}
