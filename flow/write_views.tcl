set mode $::env(TIMING_MODE)
set corner $::env(CORNERS)
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_DIR)

# With both corners loaded the fast model took the slow corner's minimum
# period (1132 ps for 695 on core_clk), so a session reads one corner only.
if {[llength $corner] != 1} {
  error "write_views.tcl takes one corner a session, not '$corner'"
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

read_db $::env(HANDOFF_DB)

# physical views
if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $out/arauca_gv.lef
}
if {"verilog" in $views} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/arauca_gv.v
}

# parasitics
source $::env(LAYER_PARASITICS_FILE)
if {"spef" in $views} {
  # The kit's rules hold a single model, so both corners extract model 0 and
  # their files are equal until rules with corner models are given.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/arauca_gv_$corner.spef
}

# constraints of the mode
# TIMING_VIEW drops the input drivers from the SDC, because a timing model
# would count the driver's delay into every arc from that input.
if {[llength [lsearch -all -regexp $views {^(lib|sdc|ports)$}]]} {
  read_spef -corner $corner $out/arauca_gv_$corner.spef
  set ::env(TIMING_VIEW) 1
  set ::clock_tree_built 1
  read_sdc $::env(BLOCK_SDC)
  set_propagated_clock [all_clocks]
}

# the mode's constraints as the router holds them; the boundary SDC is cut
# from this file
if {"sdc" in $views} {
  write_sdc -no_timestamp $out/arauca_gv_$mode.full.sdc
}

# timing model
# The top applies its own derate to the model's arcs, so the block's 5% is
# taken back to 1.0 here. The SRAMs keep their 10%, because their view is
# typical only and the top can't see them.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
if {"lib" in $views} {
  write_timing_model -corner $corner -library_name arauca_gv_${mode}_$corner \
    $out/arauca_gv_${mode}_$corner.lib
}

# A port with a path for one check and none for the other has lost that
# check to a false path, which the model doesn't take, so it is marked.
proc excepted_check {report port clock found checks} {
  if {[llength $found]} {
    foreach check $checks {
      if {$check ni $found} {
        puts $report [format "%s %s %s - exception" $check $port $clock]
      }
    }
  }
}

# port timing of the block
# The same arcs as the model, from the block's own paths: each input against
# each clock that captures it, each output from each clock that launches it,
# with zero transitions at the ports, no load outside and no uncertainty.
# Times are in ps.
if {"ports" in $views} {
  set report [open $out/arauca_gv_${mode}_$corner.ports.txt w]
  puts $report "# port timing of arauca_gv, mode $mode, corner $corner"
  puts $report "# transitions 0 ps at every port, no load outside the outputs, no uncertainty, derates 1.0"

  set clocks {}
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set clocks [lsort $clocks]
  set inputs {}
  set input_names {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
      lappend input_names [get_full_name $port]
    }
  }
  set output_names {}
  foreach port [all_outputs] {
    lappend output_names [get_full_name $port]
  }

  # the minimum period keeps the mode's uncertainty, as the model's does
  foreach clock $clocks {
    set period [expr {[sta::find_clk_min_period [get_clocks $clock] 0] * 1e12}]
    puts $report [format "period %s %.3f" $clock $period]
  }

  set_clock_uncertainty 0 [all_clocks]
  set_load 0 [all_outputs]

  # the mode's budgets go first, so that no path starts from them
  foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock [all_outputs]
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock [all_outputs]
  }

  foreach clock $clocks {
    # without -add_delay each call replaces the mode's delay for that clock
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [lsort $input_names] {
      set found {}
      foreach {check delay} {setup max hold min} {
        foreach path_end [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] \
            -path_delay $delay -group_path_count 1] {
          set edge [$path_end target_clk_time]
          set slack [$path_end slack]
          if {$check eq "setup"} {
            set value [expr {($edge - $slack) * 1e12}]
          } else {
            set value [expr {(-$slack - $edge) * 1e12}]
          }
          set kind [expr {[$path_end is_path_delay] ? "exception" : "path"}]
          puts $report [format "%s %s %s %.3f %s" $check $port $clock $value $kind]
          lappend found $check
        }
      }
      excepted_check $report $port $clock $found {setup hold}
    }
    # the launching edge is the last edge of the waveform before the clock
    # reaches the register, since no tree is half a period long
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    foreach port [lsort $output_names] {
      set found {}
      foreach {arc delay} {late max early min} {
        foreach path_end [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] \
            -path_delay $delay -group_path_count 1] {
          set launch [lindex [$path_end points] 0]
          set edge 0.0
          foreach time $waveform {
            if {$time <= [$launch arrival]} {
              set edge $time
            }
          }
          set value [expr {([$path_end data_arrival_time] - $edge) * 1e12}]
          set kind [expr {[$path_end is_path_delay] ? "exception" : "path"}]
          puts $report [format "%s %s %s %.3f %s" $arc $port $clock $value $kind]
          lappend found $arc
        }
      }
      excepted_check $report $port $clock $found {late early}
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock [all_outputs]
  }
  close $report
}
