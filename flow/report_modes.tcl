source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The stage's own SDC was written in func, so the mode's constraints are
# read afresh from the source file, with the tree's latencies once it is built.
set stage $::env(MODES_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc $::env(BLOCK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set mode $::env(TIMING_MODE)
set report [open $::env(REPORTS_DIR)/${stage}_modes_$mode.rpt w]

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
