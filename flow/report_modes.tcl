source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 1_2_yosys.sdc
estimate_parasitics -placement

set mode $::env(TIMING_MODE)
set report [open $::env(REPORTS_DIR)/3_modes_$mode.rpt w]

# worst setup at the slow corner and hold at both corners, per clock, in ps
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup_paths [find_timing_paths -path_delay max -corner slow -to $clock -group_path_count 1 -sort_by_slack]
  set hold_slow [find_timing_paths -path_delay min -corner slow -to $clock -group_path_count 1 -sort_by_slack]
  set hold_fast [find_timing_paths -path_delay min -corner fast -to $clock -group_path_count 1 -sort_by_slack]
  set line [list $mode $name]
  foreach paths [list $setup_paths $hold_slow $hold_fast] {
    if {[llength $paths] == 0} {
      lappend line -
    } else {
      set worst [get_property [lindex $paths 0] slack]
      foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      lappend line [format %.1f $worst]
    }
  }
  puts $report [join $line " "]
}
close $report
