source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session, named by CORNERS. With both corners loaded, the mean
# clock arrival that the SDC takes for its port delays is found over both, and
# the latencies of the two corners mix.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner a session, got '$corner'"
}
set mode $::env(TIMING_MODE)
set dumps $::env(TIMING_DUMPS)
file mkdir $dumps
set stem $dumps/${mode}_$corner

# routed database, layer values and the corner's extraction
read_db $::env(TIMING_DB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(TIMING_SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
regexp {(\d+) unannotated drivers} $annotation -> unannotated
regexp {(\d+) partially unannotated drivers} $annotation -> partial

# spare cells drive open outputs, which carry no parasitics
set open_spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1)} {
      incr open_spares
    }
  }
}
set unannotated [expr {max(0, $unannotated - $open_spares)}]
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# ten worst endpoints of each path group, late checks at the slow corner only
set checks {hold min}
if {$corner eq "slow"} {
  set checks {setup max hold min}
}
foreach {check delay} $checks {
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format json > ${stem}_$check.json
}

# worst lane read and multiply-add paths
if {$corner eq "slow"} {
  set bank_ports [get_pins u_bank_*.u_ram/rd_out*]
  set lanes [get_cells g_lane*]
  set fma [get_cells u_solver.u_fma.*]
  report_checks -path_delay max -from $bank_ports -to $lanes -group_path_count 1 \
    -format json > ${stem}_lane_read.json
  report_checks -path_delay max -to $fma -group_path_count 1 \
    -format json > ${stem}_fma_in.json
  report_checks -path_delay max -from $fma -group_path_count 1 \
    -format json > ${stem}_fma_out.json
}

# Edges of the clocks, in seconds like the path dumps, and the inputs. The
# last line marks a finished session.
set session [open $stem.session w]
puts $session "mode $mode"
puts $session "corner $corner"
puts $session "database $::env(TIMING_DB)"
puts $session "parasitics $::env(TIMING_SPEF)"
puts $session "annotation $unannotated $partial"
puts $session "constraints $::env(BLOCK_SDC)"
foreach clock [all_clocks] {
  puts $session "clock [get_name $clock] [$clock period] [join [$clock waveform]]"
}
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      lappend macros [$master getName]
    }
  }
}
puts $session "macros [lsort -unique $macros]"
puts $session "checks [dict keys $checks]"
puts $session complete
close $session
