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
# A register whose clock this mode stops, such as a BIST collar behind its
# gate in func, is idle by design and only counted. Any other endpoint that
# the timer can't reach fails the flow.
set setup_report $::env(REPORTS_DIR)/2_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
set channel [open $setup_report]
set unconstrained {}
set stopped 0
foreach line [split [read $channel] "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unconstrained $name
    continue
  }
  set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  set clocked [expr {[llength $clock_pins] == 0}]
  foreach clock_pin $clock_pins {
    if {[llength [get_property $clock_pin clocks]] > 0} {
      set clocked 1
    }
  }
  if {$clocked} {
    lappend unconstrained $name
  } else {
    incr stopped
  }
}
close $channel
puts "constraints: $stopped endpoints on clocks stopped in $::env(TIMING_MODE)"
if {[llength $unconstrained] > 0} {
  foreach name [lrange $unconstrained 0 9] {
    puts "constraints: unconstrained $name"
  }
  error "[llength $unconstrained] unconstrained endpoints, listed in $setup_report"
}
