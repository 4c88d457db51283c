# gatesyn tools/reference.tcl OUT_FILE FILE_LIST [NUM_LANES]
lassign $argv out_file file_list num_lanes

source tools/synth_setup.tcl
foreach library [concat $cell_libraries $macro_libraries] {
    read_liberty $library
}

read_rtl -top arauca_gv {*}[rtl_options $file_list $num_lanes]

# the stitched netlist drives scan_out from the chains, which the RTL ties low
remove_ports scan_out
write_reference -findings $out_file.findings $out_file
