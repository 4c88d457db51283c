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
# The kit's extraction rules have one corner, so the flow's one SPEF serves both.
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner $corner $::env(HANDOFF_SPEF)

# constraints of the mode
# TIMING_VIEW drops the input drivers from the SDC, because a timing model
# would count the driver's delay into every arc from that input.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

if {"sdc" in $views} {
  write_sdc -no_timestamp $out/arauca_gv_$mode.sdc
}

# timing model
# The top applies its own derate to the model's arcs, so the block's 5% is
# taken back to 1.0 here. The SRAMs keep their 10%, because their view is
# typical only and the top can't see them.
if {"lib" in $views} {
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  write_timing_model -corner $corner -library_name arauca_gv_${mode}_$corner \
    $out/arauca_gv_${mode}_$corner.lib
}
