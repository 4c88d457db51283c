source $::env(FLOW_DIR)/check_supply.tcl

set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement
report_worst_slack -max > $report
report_tns >> $report

# failing endpoints by unit, for the RTL owners
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path_end endpoint]]
  set unit [lindex [split $pin ./] 0]
  set slack [get_property $path_end slack]
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 1]} {
    dict set units $unit [list [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 0] + 1 : 1}] $slack $pin]
  } else {
    dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
  }
}
set channel [open $report a]
puts $channel "\nfailing endpoints by unit at the slow corner"
dict for {unit figures} $units {
  puts $channel [format "%-16s %6d  worst %8.1f ps  %s" $unit {*}$figures]
}
close $channel

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 3 -fields {slew cap fanout} >> $report
report_design_area >> $report

# static drop at default activity, to size the supply mesh
if {[info exists ::env(DROP_CHECK)] && $::env(DROP_CHECK)} {
  source $::env(FLOW_DIR)/drop_check.tcl
}
