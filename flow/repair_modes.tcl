source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The flow repairs in func, where scan_en, test_mode, bist_mode and the TAP
# are held. Paths that only another mode times, such as the scan hops in
# shift or the banks' test bypass in capture, are repaired here, on the
# stage's database, which is written back in place. After global routing
# the changed nets are routed again.
set stage $::env(MODES_STAGE)
set routed [string match 5_* $stage]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# scan_en is held by case analysis in func, whose repair leaves its tree
# alone, so slew and load on it are repaired in shift
if {$routed} {
  global_route -start_incremental
}
repair_design
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(FLOW_DIR)/lockup_reach.tcl
lockups_to_launch
detailed_placement
if {$routed} {
  global_route -end_incremental
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/$stage.odb
