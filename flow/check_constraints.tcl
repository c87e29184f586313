source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/5_detail_place.odb
# The make rule reads the timer's warnings between these two lines
puts "SDC read: start"
read_sdc $::env(SDC_FILE)
puts "SDC read: end"

# UNCONSTRAINED ENDPOINTS
set report $::env(RESULTS_DIR)/5_detail_place.unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set lines [split [string trim [read $file]] "\n"]
close $file
puts [join $lines "\n"]
if {[llength [lsearch -all -inline $lines "*unconstrained endpoint*"]] > 0} {
  error "the placed design has unconstrained endpoints"
}
puts "Constraints: no unconstrained endpoint"
