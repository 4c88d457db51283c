lassign $argv out_dir file_list num_lanes
file mkdir $out_dir

# libraries
# flops and clock cells come in RVT and LVT only, and SLVT is offered to the logic alone
source tools/synth_setup.tcl
foreach library $cell_libraries {
    if {![string match *SEQ_SLVT* $library]} {
        read_liberty $library
    }
}
foreach library $macro_libraries {
    read_liberty $library
}

read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the scan swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHL* DLL*}

# registers
# signoff's rtl check pairs registers by name, so none may be merged, dropped or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_CORES)

# sources
read_rtl -top arauca_gv {*}[rtl_options $file_list $num_lanes]
link_design arauca_gv

# clock gates
# an always-enabled gate would otherwise be taken out
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff constraints/arauca_gv.sdc

synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/arauca_gv.v
write_register_record -flat $out_dir/registers.tsv
write_reference -findings $out_dir/reference.v.findings $out_dir/reference.v

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt

# threshold mix
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    }
}
set total [expr [join [dict values $counts] +]]
set summary [open $out_dir/vt.txt w]
dict for {vt count} $counts {
    puts $summary [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $summary [format "all %7d" $total]
close $summary
