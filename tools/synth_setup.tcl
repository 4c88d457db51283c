set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# slow corner of every threshold, with the macros last because the first file sets the units
set cell_libraries {}
foreach vt {RVT LVT SLVT} {
    lappend cell_libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend cell_libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        lappend cell_libraries $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
set macros {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set macro_libraries [lmap macro $macros {string cat $lib_dir/$macro.lib}]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} {string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lefs [lmap macro $macros {string cat $lef_dir/$macro.lef}]

# options of read_rtl from a list of one file a line, with +incdir+DIR for include folders
proc rtl_options {file_list num_lanes} {
    set options {}
    if {$num_lanes ne ""} {
        lappend options -parameter NUM_LANES=$num_lanes
    }
    set list [open $file_list]
    foreach line [split [read $list] \n] {
        set line [string trim $line]
        if {[string match +incdir+* $line]} {
            lappend options -include [string range $line 8 end]
        } elseif {$line ne ""} {
            lappend options $line
        }
    }
    close $list
    return $options
}
