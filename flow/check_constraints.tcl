# Read the source constraints once more and keep what the reader says. A
# pattern that matches nothing is only a warning there, so every warning
# fails the flow.
set sdc_log $::env(REPORTS_DIR)/2_sdc_read.log
tee -file $sdc_log -quiet [list read_sdc $::env(CONSTRAINTS_SDC)]
set channel [open $sdc_log]
set warnings [lsearch -all -inline -regexp [split [read $channel] "\n"] {WARNING|Warning}]
close $channel
foreach line $warnings {
  puts "constraints: $line"
}
if {[llength $warnings] > 0} {
  error "[llength $warnings] warnings while reading $::env(CONSTRAINTS_SDC)"
}

# every endpoint timed
set setup_report $::env(REPORTS_DIR)/2_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
set channel [open $setup_report]
set unconstrained 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
    incr unconstrained $count
  }
}
close $channel
if {$unconstrained > 0} {
  error "$unconstrained unconstrained endpoints, listed in $setup_report"
}
