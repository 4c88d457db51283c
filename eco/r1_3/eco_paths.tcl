source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# one corner a session, as in the timing record
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner a session, got '$corner'"
}

read_db $::env(ECO_PATHS_DB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(ECO_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# the D pins of the TAP's data register around the change
set out [open $::env(ECO_PATHS_OUT) w]
foreach bit {27 28 29 30} {
  set pins [get_pins "u_tap.dr_shift\\\[$bit\\\]\$_DFFE_PN0P_/D"]
  if {[llength $pins] != 1} {
    error "no D pin of u_tap.dr_shift\[$bit\]"
  }
  set line "$::env(TIMING_MODE) $corner dr_shift\[$bit\]"
  foreach {check delay} {setup max hold min} {
    set path [find_timing_paths -to $pins -path_delay $delay]
    if {[llength $path] != 1} {
      error "no $check path to u_tap.dr_shift\[$bit\]"
    }
    append line [format " %s %.1f ps" $check [get_property $path slack]]
  }
  puts $out $line
}
close $out
